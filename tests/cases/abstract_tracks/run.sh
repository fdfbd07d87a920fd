#!/bin/bash
# scripts/abstract_tracks.py on the hand-written block and top here, which
# must pass, and on bad copies of them, each of which must fail it with the
# given line. Run from the project's root; the copies go to CASES.

set -u
here=tests/cases/abstract_tracks
check=${CHECK:-scripts/abstract_tracks.py}
cases=${CASES:-build/abstract_tracks/cases}
mkdir -p $cases
misses=0

run() {
  local name=$1
  shift
  python3 $check "$@" > $cases/$name.log 2>&1
}

expect_pass() {
  local name=$1
  shift
  run $name "$@"
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS abstract_tracks" $cases/$name.log; then
    echo "$name: passes"
  else
    echo "$name: MISS, exit $status: $(grep -m1 "^FAIL" $cases/$name.log)"
    misses=$((misses + 1))
  fi
}

expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  run $name "$@"
  local status=$?
  local reason=$(grep -m1 -E "$pattern" $cases/$name.log)
  if [ $status -ne 0 ] && grep -q "^FAIL abstract_tracks" $cases/$name.log && [ -n "$reason" ]; then
    echo "$name: fails as it must:$reason"
  else
    echo "$name: MISS, exit $status, no line '$pattern'"
    misses=$((misses + 1))
  fi
}

tech=(--tech-lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef)
block_good=(--def $here/block.def --layer M6 "${tech[@]}")
top_good=(--def $here/top.def --layer M7 --block blk=$here/block.def --sources $here/top.toml "${tech[@]}")

expect_pass block --lef $here/block.lef "${block_good[@]}"
expect_pass top --lef $here/top.lef "${top_good[@]}"

# the whole layer blocked, as write_abstract_lef -bloat_occupied_layers writes it
sed 's/^      RECT 0 0.08 1 0.24 ;/      RECT 0 0 1 0.6 ;/; /RECT 0 0.336 1 0.496/d; /RECT 0 0.592 1 0.6/d' $here/block.lef > $cases/block_closed.lef
expect_fail block_closed "reserved track blocked in the abstract" --lef $cases/block_closed.lef "${block_good[@]}"

# a supply pin on a reserved track
sed 's/^        RECT 0 0.144 1 0.176 ;/&\n        RECT 0 0.272 1 0.304 ;/' $here/block.lef > $cases/block_pin_on_track.lef
expect_fail block_pin_on_track "pin on a reserved track" --lef $cases/block_pin_on_track.lef "${block_good[@]}"

# an obstruction cut short, which opens a track that is not reserved
sed 's/^      RECT 0 0.08 1 0.24 ;/      RECT 0 0.08 0.5 0.24 ;/' $here/block.lef > $cases/block_open_elsewhere.lef
expect_fail block_open_elsewhere "abstract open off the reserved tracks" --lef $cases/block_open_elsewhere.lef "${block_good[@]}"

# a statement that the check does not read
sed 's/^  SYMMETRY X Y ;/&\n  DENSITY 0.5 ;/' $here/block.lef > $cases/block_unreadable.lef
expect_fail block_unreadable "cannot run: .*cannot read 'DENSITY" --lef $cases/block_unreadable.lef "${block_good[@]}"

# a reserved track without its blockage in the layout
grep -v "( 0 272 ) ( 1000 304 )" $here/block.def > $cases/block_missing_blockage.def
expect_fail block_missing_blockage "track at 0.288 is one in 4 but has no blockage" --lef $here/block.lef \
  --def $cases/block_missing_blockage.def --layer M6 "${tech[@]}"

# a missing abstract
expect_fail block_missing_lef "cannot run: .*no_such.lef" --lef $cases/no_such.lef "${block_good[@]}"

# the block's slots in the top as if it were not mirrored
sed -e 's/^      RECT 0 0 1.28 0.008 ;/      RECT 0 0.592 1.28 0.6 ;/' \
    -e 's/^      RECT 0 0.008 0.1 0.104 ;/      RECT 0 0.496 0.1 0.592 ;/' -e 's/^      RECT 1.1 0.008 1.28 0.104 ;/      RECT 1.1 0.496 1.28 0.592 ;/' \
    -e 's/^      RECT 0 0.104 1.28 0.264 ;/      RECT 0 0.336 1.28 0.496 ;/' \
    -e 's/^      RECT 0 0.264 0.1 0.36 ;/      RECT 0 0.24 0.1 0.336 ;/' -e 's/^      RECT 1.1 0.264 1.28 0.36 ;/      RECT 1.1 0.24 1.28 0.336 ;/' \
    -e 's/^      RECT 0 0.36 1.28 0.52 ;/      RECT 0 0.08 1.28 0.24 ;/' \
    -e 's/^      RECT 0 0.52 0.1 0.6 ;/      RECT 0 0 0.1 0.08 ;/' -e 's/^      RECT 1.1 0.52 1.28 0.6 ;/      RECT 1.1 0 1.28 0.08 ;/' \
    $here/top.lef > $cases/top_unmirrored.lef
expect_fail top_unmirrored "M6: reserved track blocked in the abstract" --lef $cases/top_unmirrored.lef "${top_good[@]}"

# an M7 slot shifted by one track
sed 's/^      RECT 0.32 0 0.48 1.3 ;/      RECT 0.256 0 0.416 1.3 ;/' $here/top.lef > $cases/top_shifted.lef
expect_fail top_shifted "M7: reserved track blocked in the abstract" --lef $cases/top_shifted.lef "${top_good[@]}"

# a supply pin at the die's edge that no bump feeds
sed 's/^        RECT 0.46 0.9 0.54 1.2 ;/&\n      LAYER M8 ;\n        RECT 0 1.0 0.04 1.1 ;/' $here/top.lef > $cases/top_edge_pin.lef
expect_fail top_edge_pin "VDD: pin M8 .* holds no source point" --lef $cases/top_edge_pin.lef "${top_good[@]}"

# a bump source off the pins
sed 's/\["M9", 0.900, 1.000\]/["M9", 0.900, 0.500]/' $here/top.toml > $cases/top_off_pin.toml
expect_fail top_off_pin "VSS: source M9 \(0.900 0.500\) on no pin" --lef $here/top.lef --def $here/top.def --layer M7 \
  --block blk=$here/block.def --sources $cases/top_off_pin.toml "${tech[@]}"

# a line of the top's DEF that the check does not read
sed 's/^DIEAREA/FOO BAR ;\n&/' $here/top.def > $cases/top_unreadable.def
expect_fail top_unreadable "cannot run: .*cannot read 'FOO BAR" --lef $here/top.lef --def $cases/top_unreadable.def --layer M7 \
  --block blk=$here/block.def "${tech[@]}"

# a wire of the block on one of its reserved tracks
sed 's|^      + ROUTED M5 ( 512 0 ) ( \* 300 ) ;|      + ROUTED M5 ( 512 0 ) ( * 288 ) VIA56 NEW M6 ( 512 288 ) ( 900 * ) ;|' $here/block.def > $cases/block_wire_on_track.def
expect_fail block_wire_on_track "M6: a metal .* in a reserved slot" --lef $here/block.lef --def $cases/block_wire_on_track.def \
  --layer M6 "${tech[@]}"

# a wire of the top across a slot of the mirrored block
sed 's|^NETS 0 ;|NETS 1 ;\n    - crossing ( u_cell A )\n      + ROUTED M6 ( 200 312 ) ( 400 * ) ;|' $here/top.def > $cases/top_wire_in_block_slot.def
expect_fail top_wire_in_block_slot "M6: crossing metal .* in a reserved slot" --lef $here/top.lef \
  --def $cases/top_wire_in_block_slot.def --layer M7 --block blk=$here/block.def "${tech[@]}"

# a via that nothing defines
sed 's|( \* 300 ) ;|( * 300 ) VIA_UNKNOWN ;|' $here/block.def > $cases/block_unknown_via.def
expect_fail block_unknown_via "cannot run: .*via VIA_UNKNOWN is defined neither" --lef $here/block.lef \
  --def $cases/block_unknown_via.def --layer M6 "${tech[@]}"

[ $misses -eq 0 ]
