Mangaba-TLSRX crypto units
==========================

Each flow slice has one AES counter engine (``tlsrx_aes_ctr``) and one GHASH
unit (``tlsrx_ghash``). The AES engine encrypts the counter blocks that the
record tracker builds, and the GHASH unit multiplies the additional data,
ciphertext and length blocks into the authentication tag. Both units take and
return GCM byte strings with string byte ``i`` at bits ``[8i+7:8i]``, the same
order as the interface uses for keys and hash subkeys, so no byte swapping is
needed around them.

AES counter engine
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - a block is offered
   * - ``req_ready``
     - out
     - 1
     - a slot can take a block in this cycle, which happens when ``req_valid`` is also high
   * - ``req_key``
     - in
     - 256
     - AES key, of which AES-128 uses bytes 0 to 15
   * - ``req_aes256``
     - in
     - 1
     - key size of this block
   * - ``req_block``
     - in
     - 128
     - counter block to encrypt
   * - ``out_valid``
     - out
     - 1
     - one-cycle pulse per result, in request order, no backpressure
   * - ``out_block``
     - out
     - 128
     - E_K(block), valid with ``out_valid``

The engine computes only the forward cipher. A round is split over two cycles
and two register stages form a ring. The S-box stage substitutes the 16 state
bytes and the top word of the block's key register. The linear stage applies
ShiftRows, MixColumns (skipped in the last round) and AddRoundKey, and expands
the next round key. The result goes back to the S-box stage registers. Two
blocks circulate at once, one in each stage, and they swap stages every
cycle, so the S-boxes and the linear logic are both busy in every cycle. We
call the two positions slots. A block carries its key, key size and round
count with it through the ring, so the two slots may hold different keys and
key sizes, and a change of flow costs no cycle.

The table below follows an AES-128 block taken in cycle t while the other
slot takes one in cycle t+1, which is what happens when requests are always
available.

.. list-table::
   :header-rows: 1

   * - cycle
     - slot A
     - slot B
   * - t
     - request taken, block XOR K0 into the S-box stage registers
     -
   * - t+1
     - round 1, S-boxes
     - request taken
   * - t+2
     - round 1, linear layer
     - round 1, S-boxes
   * - t+2r-1, t+2r
     - round r
     - round r, one cycle later
   * - t+20
     - round 10, linear layer, result into the output register and next request taken
     - round 10, S-boxes
   * - t+21
     - ``out_valid``
     - round 10, linear layer, next request taken
   * - t+22
     -
     - ``out_valid``

A slot takes its next block in the cycle in which it finishes, so it turns
over every 20 cycles (AES-128) or 28 cycles (AES-256), and the engine delivers
one block every 10 or 14 cycles on average. The latency from the request cycle
to ``out_valid`` is 21 cycles for AES-128 and 29 for AES-256. Results of the
two slots come in pairs one cycle apart, followed by 19 (or 27) quiet cycles.

``req_ready`` is high when the slot that is in the linear stage is empty or
finishing, and it depends on registers only. A free slot can therefore take a
block only in every second cycle, and a request to an idle engine may wait one
cycle for its turn. A free or finishing slot loads the request data whether or
not ``req_valid`` is high, so ``req_valid`` drives only the slot's valid bit and
none of the wide multiplexer selects.

Key schedule
~~~~~~~~~~~~

Each block's 256-bit key register travels with it. The layout is chosen so
that the word that goes through the key S-boxes is always bits ``[255:224]``,
which keeps multiplexers out of the S-box cycle.

.. list-table::
   :header-rows: 1

   * - key size
     - bits [255:128] at round r
     - bits [127:0] at round r
     - round key of round r
     - next register
   * - AES-128
     - K(r-1)
     - K(r-1)
     - expanded from K(r-1)
     - K(r) in both halves
   * - AES-256
     - K(r)
     - K(r-1)
     - bits [255:128]
     - K(r+1) above K(r)

The expansion XORs the substituted word into the words of bits ``[127:0]``
one after another. AES-128 rotates the word and adds Rcon(r) in every round.
AES-256 rotates it and adds Rcon((r+1)/2) in odd rounds, and uses it without
rotation or constant in even rounds. AES-256 takes its round key straight from
the register, so only AES-128 has the expansion in front of AddRoundKey. At
load, AES-128 keys are copied into both halves.

Result order
~~~~~~~~~~~~

Each block has a flag that is set when it is taken while the other slot still
holds a block, and cleared when that older block finishes. A block that
finishes with the flag set goes to a hold register instead of the output
register, and leaves in the cycle after the older block's result. This only
happens when an AES-128 block is taken less than eight cycles after an AES-256
block. The slot is free as soon as its block is held, and its next block
cannot finish before the held result has left, because it needs at least 20
cycles while the older block needs at most 7 more.

S-box
~~~~~

``tlsrx_aes_sbox`` is the depth-16 tower-field circuit of Boyar and Peralta
with 32 AND and 96 XOR or XNOR gates. We compared it with a 256-entry case
table, each between two registers and synthesized as described under
Implementation results.

.. list-table::
   :header-rows: 1

   * - S-box
     - cells
     - slack, LVT and RVT
     - slack, RVT only
   * - tower field (used)
     - 188
     - 292 ps
     - 63 ps
   * - case table
     - 460
     - 534 ps
     - 418 ps

The cell counts include the 16 flops. The table is faster but about 2.4 times
as large, which would add about 5,000 cells for the 20 S-boxes of the engine,
so we use the tower-field circuit and rely on LVT cells in the S-box cycle.

GHASH unit
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``load``
     - in
     - 1
     - sets H and the accumulator, only while ``idle`` is high
   * - ``load_h``
     - in
     - 128
     - hash subkey H
   * - ``load_acc``
     - in
     - 128
     - accumulator start value, zero for a new record
   * - ``blk_valid``
     - in
     - 1
     - a block is offered
   * - ``blk_ready``
     - out
     - 1
     - the input buffer is empty, and a block offered now is taken
   * - ``blk``
     - in
     - 128
     - block X
   * - ``idle``
     - out
     - 1
     - no block in progress or waiting, ``acc`` is final
   * - ``acc``
     - out
     - 128
     - accumulator

Every block taken does acc = (acc XOR X) * H in GF(2^128) modulo
x^128 + x^7 + x^2 + x + 1, with the bit order of SP 800-38D: the coefficient
of x^j is bit 7 - (j mod 8) of string byte j/8. Inside the unit the vectors
are held in coefficient order (bit j is the coefficient of x^j), which is a
wiring permutation at the ports.

The multiplier is digit-serial with 16-bit digits, highest degree first. Each
cycle it computes P = P * x^16 + D * H, reduced. D * H is the XOR of the
multiples H * x^i for the set bits i of the digit, and the 16 multiples are
formed from the H register with a few XORs each. P * x^16 reduces its top 16
coefficients with one fold, since they land below x^23. The loop is therefore
an AND and a 17-input XOR per product bit, plus the digit's fanout.

The first digit holds the coefficients of x^112 to x^127, which are string
bytes 14 and 15, and the eighth holds bytes 0 and 1. For a block that starts
right behind another one the accumulator is only final at the start of the
block's first digit cycle, so the unit loads X alone into the operand register
and XORs in the accumulator during the first digit cycle: the first digit is
taken from X XOR acc, the P * x^16 term is forced to zero, and the rest of the
operand is XORed with acc as it shifts.

A block taken in cycle t while the unit is idle runs its digits in cycles t+1
to t+8, and ``idle`` is high with the final ``acc`` in cycle t+9. A block that
arrives while another is running waits in a one-block buffer and starts in the
cycle after the last digit of the running block, so blocks offered back to
back are taken one every 8 cycles and the multiplier never idles.
``blk_ready`` is low only while the buffer is full.

Implementation results
----------------------

Each unit was synthesized alone with Yosys 0.69 (``read_slang``,
``synth -flatten``, ``dfflibmap``, then ``abc`` with the script ``strash``,
``&get -n``, ``&dch -f``, ``&nf``, ``&put``, ``buffer -c``, ``topo``,
``stime -c``, ``upsize -c``, ``dnsize -c``) on the ASAP7 SS NLDM libraries
(AO, OA, INVBUF and SIMPLE in LVT and RVT, flops from the LVT SEQ library),
leaving out the ``*x1p*`` and ``*xp*`` cells. OpenSTA timed the netlists with a
943 ps clock, 28 ps setup uncertainty, an ideal clock and no wire load, with
300 ps of input and output delay, ``BUFx4_ASAP7_75t_R`` input drivers and
10 fF output loads. There is no placement in these figures, so the slack has
to cover wire delay later. Every flop is an LVT ``DFFHQNx1`` and counts in the
LVT share below.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - LVT cells
     - worst slack (register to register)
   * - ``tlsrx_aes_ctr``
     - 7,266
     - 1,081
     - 1,024
     - 29%
     - S-box cycle 243 ps, linear cycle 320 ps, output registers 332 ps
   * - ``tlsrx_ghash``
     - 7,168
     - 517
     - 911
     - 30%
     - digit loop 362 ps, operand register 421 ps

Port paths have at least 266 ps of slack in both units. With RVT cells only,
the S-box cycle has 42 ps of slack, the AES linear cycle 286 ps and the GHASH
digit loop 220 ps, so the S-box cycle is the one path that needs LVT cells.
The mapping script moves the cell count noticeably. The ORFS ABC speed script
gives 10,503 cells (S-box cycle 257 ps) for the AES engine and 8,765 cells
(digit loop 344 ps) for the GHASH unit, and the ORFS area script 9,037 cells
(230 ps) and 7,646 cells (311 ps).

Most of the AES engine's flops are the two stages' state and key registers
(2 x 384, plus the 32-bit substituted key word) and the output and hold
registers (2 x 128). The GHASH unit holds H, the accumulator, the operand and
the input buffer (4 x 128). Most of its logic is the 16 x 128 AND-XOR array.

Unit testbenches
----------------

``tb/unit/tlsrx_aes_ctr_tb.sv`` sends the FIPS-197 and SP 800-38A ECB examples
for both key sizes: an AES-256 block with an AES-128 block right behind it
(the held case), then an AES-128 stream and an AES-256 stream with two keys
each. It checks every result and its order, and that each slot turns over in
exactly 20 or 28 cycles. ``tb/unit/tlsrx_ghash_tb.sv`` runs GCM test cases 2
to 4 of McGrew and Viega, with test case 4 split in two by a load of the
intermediate accumulator, and checks that back-to-back blocks are taken every
8 cycles. Both print ``BENCH PASS`` as their last line when every check
passes, and ``BENCH FAIL`` otherwise or after a time-out.

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module tlsrx_aes_ctr_tb -Mdir build/unit/aes \
     tb/unit/tlsrx_aes_ctr_tb.sv rtl/tlsrx_aes_ctr.sv rtl/tlsrx_aes_sbox.sv
   build/unit/aes/Vtlsrx_aes_ctr_tb
   verilator --binary --timing -j 4 --top-module tlsrx_ghash_tb -Mdir build/unit/ghash \
     tb/unit/tlsrx_ghash_tb.sv rtl/tlsrx_ghash.sv
   build/unit/ghash/Vtlsrx_ghash_tb

Both benches also run under Icarus Verilog (``iverilog -g2012``). Each failed
as expected on a broken copy of its unit (results no longer held back, the
accumulator left out of the first digit, ``req_ready`` stuck low).

During development both units were also compared with the Python
``cryptography`` package on random traffic. The AES runs had about 8,000
blocks each, with random keys, mixed key sizes and random request gaps, and
measured the sustained rate with one key and with mixed keys. The GHASH runs
covered 40 random GCM messages, whose Python GHASH result also matched the
``AESGCM`` tag, 20 messages resumed from a loaded accumulator, and a 300-block
stream at one block every 8 cycles.
