===========================================
addax_ldpc block specification
===========================================

1 Design
========

addax_ldpc decodes the CCSDS AR4JA rate-1/2 LDPC code with a 1,024-bit
information block for a deep-space telemetry receiver. It decodes by layered
min-sum and, when a frame fails, searches for a correction by flipping
unreliable variables and decoding again. It is one flat hard block in the
sky130hd standard-cell library, clocked at 75 MHz, with about 36,000 standard
cells and ten SRAM macros. The block is signed off at the long-life grade: the
slow corner ss_100C_1v60 with on-chip variation and a 6% aging derate, and hold
also at ff_n40C_1v95.

The level, its top module and its sign-off configuration are named
``addax_ldpc``. The sign-off modes are ``func`` and ``shift``. The ports,
registers and their timing are given in the interface specification
(doc/interface.rst). This document gives the function, the architecture and
the derivation of the main sizes and margins.

2 Code and schedule
===================

2.1 Parity-check matrix
-----------------------

The parity-check matrix has 3 x 5 blocks of M = 512 rows and columns. Its
structure and permutation parameters are those of CCSDS 131.0-B, TM
Synchronization and Channel Coding, section 7.4. The block structure is given
below, where I is the identity, Pk the permutation k, and + a sum modulo 2.

========= ======== ======== ======== ======== ================= ======
Row block Column 0 Column 1 Column 2 Column 3 Column 4 (punct.) Degree
========= ======== ======== ======== ======== ================= ======
0         0        0        I        0        I + P1            3
1         I        I        0        I        P2 + P3 + P4      6
2         I        P5 + P6  0        P7 + P8  I                 6
========= ======== ======== ======== ======== ================= ======

Row i of a block that holds Pk has a one in column Pk(i) of that column block,
with Pk(i) = 128 ((theta_k + floor(i/128)) mod 4) + ((phi_k(floor(i/128)) + i)
mod 128). The identity has theta = 0 and phi = 0. The values for M = 512 are
listed below.

======== == === === === == === === ===
k        1  2   3   4   5  6   7   8
======== == === === === == === === ===
theta_k  3  0   1   2   2  3   0   1
phi_k(0) 16 103 105 0   50 29  115 30
phi_k(1) 0  53  74  45  47 0   59  102
phi_k(2) 0  8   119 89  31 122 1   69
phi_k(3) 0  35  97  112 64 93  99  94
======== == === === === == === === ===

Variable v = 512 c + x lies in column block c at offset x. The information bits
u[0] to u[1023] are the variables of columns 0 and 1. The transmitted symbols
are variables 0 to 2047 in order, and column 4 (variables 2048 to 2559) is
punctured. The code has 1,536 checks, 2,560 variables and 7,680 edges.

2.2 Posterior words and layers
------------------------------

Within one quarter (128 rows) each permutation is a cyclic shift, so the
decoder works on words of 16 variables spaced 8 apart. Offset x of column c
has quarter Q = floor(x/128) and o = x mod 128. It lives in posterior word
w = 32 c + 8 Q + (o mod 8), lane floor(o/8). The variable identifier used by the
search is 16 w + lane.

A layer is the 16 rows Q 128 + j + 8 l (check lane l = 0 to 15) of one quarter
Q of one row block, for j = 0 to 7, so an iteration has 96 layers. Each
permutation term of a layer touches exactly one posterior word,
w = 32 c + 8 ((theta + Q) mod 4) + ((phi(Q) + j) mod 8), and check lane l meets
the variable in lane (r + l) mod 16 of that word, where the rotation is
r = floor((phi(Q) + j) / 8) mod 16. The permutations summed in one block have
different theta, so no layer touches a word twice. A degree-3 layer has three
such edge slots and a degree-6 layer six, 480 per iteration.

Layers run by row block, then by quarter, both ascending, and by j
descending within a quarter. Within a layer, the edge whose word was last
touched longest ago, counting layers back cyclically over the iteration, comes
first, and ties keep the order of the terms in the table of section 2.1. The
schedule generator (model/schedule.py) applies these rules and writes the
table of the RTL (rtl/schedule_rom.sv). Checks are numbered in this order:
layer position times 16 plus lane.

3 Fixed-point arithmetic
========================

The decoder is bit-exact with the reference model (model/). The rules below
define every value.

* Channel LLRs are 6-bit two's complement, positive for bit 0. The input value
  -32 is stored as -31.
* Posteriors P are 8-bit and held within [-127, 127] by sat8, the saturation
  to that range.
* The hard decision of P is 1 when P < 0.
* Check messages R have a magnitude of 0 to 31 and a sign. The update is plain
  min-sum, with no offset or scaling.

For each check of a layer and each edge e in the order of section 2.2 the lane
computes the following.

=========== =========================================================
Quantity    Definition
=========== =========================================================
R_old(e)    0 in the first iteration after a load or restore, else
            min2 if e = idx else min1 from the stored state, negative
            when the stored sign of e differs from the stored sign
            product
q(e)        sat8(P(e) - R_old(e))
m(e)        min(abs(q(e)), 31)
min1, idx   smallest m(e), and the lowest e that has it
min2        smallest m(e) for e other than idx
R_new(e)    min2 if e = idx else min1, negative when the sign of
            q(e) differs from the product of all signs of q
P_new(e)    sat8(q(e) + R_new(e))
parity      XOR over e of the hard decisions of P_new(e)
sign change the hard decisions of P_new(e) and P(e) differ
=========== =========================================================

The stored state of a check is min1 and min2 (5 bits each), idx (3 bits) and
one sign per edge, 16 bits for degree 3 and 19 bits for degree 6. An iteration
is proven when all 1,536 parities are zero and no edge changed sign. Because
every check was satisfied by the signs it saw and no sign changed afterwards,
a proven iteration ends on a codeword, punctured variables included.

A syndrome pass reads every edge without writing. A check is unsatisfied when
the XOR of the hard decisions of its variables is 1. The pass gives the count
of unsatisfied checks and the first 16 of them in check-number order.

4 Units
=======

The units are listed below with their function and planned size. Each is one
module. Every SRAM, clock gate and synchronizer sits behind a wrapper
(sram_512x32, sram_256x32, clock_gate, sync_2ff, reset_sync). The layer engine
(layer_engine) and the frame engine (frame_engine) group the units of the
posterior loop and of the frame sequence.

================= ==================================================== ======
Unit              Function                                             Cells
================= ==================================================== ======
llr_input         input stream, beat count, quarter transpose, packing 900
channel_buffer    ping-pong control of the two channel buffers         400
posterior_loader  channel or snapshot words to posterior words, flip   1,600
layer_schedule    table sequencing, stage valids, write enables        1,500
posterior_memory  four SRAM wrappers, read registers, frame-side mux   1,000
rotator (x2)      16-lane 8-bit cyclic shift, forward and inverse      2,400
check_lane (x16)  min-sum update and message buffer of one lane        15,200
check_state       pack and unpack of the compressed check state        2,500
syndrome          layer parity, proof flags, unsatisfied list          1,500
candidate_select  shared variables, magnitude sort, up to eight        3,000
search_control    depth-first search, restore points, pruning          1,500
snapshot_memory   restore-point packing into two snapshot SRAMs        600
crc16             CRC-16, 16 bits a cycle                              300
output_stream     transpose, output stream, status word                800
decoder_control   frame sequence                                       800
register_bank     registers and counters, core side of the port        1,200
cfg_port          four-phase port on cfg_clk                           300
reset_sync et al. reset synchronizers, clock gates                     200
================= ==================================================== ======


The sizing parameter is the lane count LANES. Only 8 and 16 divide the
128-row quarter, and the macro set does not change with it. It is 16, the
legal value nearest 36,000 cells at the first synthesis (section 15).

5 Memories
==========

Ten OpenRAM macros from the sky130 kit are used, each with a read/write port 0
and a read port 1. Their use is listed below.

================ ================================= ========== ============================
Instance         Macro                             Use        Content
================ ================================= ========== ============================
chbuf0, chbuf1   sky130_sram_2kbyte_1rw1r_32x512_8 port 0     channel LLRs, root decisions
post0 to post3   sky130_sram_1kbyte_1rw1r_32x256_8 1 rd, 0 wr posterior words, 160 used
cstate0, cstate1 sky130_sram_2kbyte_1rw1r_32x512_8 1 rd, 0 wr check state, 448 words
snap0, snap1     sky130_sram_2kbyte_1rw1r_32x512_8 port 0     restore points, 512 words
================ ================================= ========== ============================

The word maps are the following.

* Channel buffer words 0 to 409 hold the transmitted variables in
  posterior-word order, t = 16 w + lane for w = 0 to 127. Word n holds t = 5 n
  + s in bits [6 s + 5 : 6 s] for s = 0 to 4, and bits 31 and 30 are zero.
  Words 410 to 441 hold the root decisions of a frame in the search, bit i of
  word 410 + b being u[32 b + i].
* Posterior macro k holds lanes 4 k to 4 k + 3, lane 4 k + i in bits
  [8 i + 7 : 8 i].
* The check state of a layer is four 64-bit words (degree 3) or five (degree
  6), {cstate1, cstate0}, at the base address that the schedule table gives.
* Snapshot words follow the channel-buffer packing over all 2,560 variables
  (512 words), with values saturated to [-31, 31].

The macros sample their inputs on the rising edge and give read data after the
falling edge. The data are registered at once on the next rising edge by flops
placed beside the dout pins. A write lands at the falling edge after its
sampling edge. A read and a write of one address at one edge is never issued,
because the macro's result is then undefined. The unused port 1 of the channel
buffers and snapshots is held off.

The input unit transposes each quarter (128 LLRs, 16 beats) from stream order
into posterior-word order before it writes the channel buffer, so the load and
every root restore read five LLRs a cycle with no transpose.

6 Posterior loop
================

6.1 Stages
----------

The posterior loop is the binding path. The stages of edge e of a layer of
degree d are listed below, counted from the clock edge s at which the SRAM
samples the layer's first posterior read.

===== ============= ============================================================
Stage Edge          Work
===== ============= ============================================================
C     s - c + k     check-state word k read (c = 5 for degree 6, 4 for degree 3)
R0    s + e         posterior read sampled by the SRAM
R1    s + e + 1     read data registered beside the macro
R2    s + e + 2     rotation and q = P - R_old
R3    s + e + 3     min1, min2, index and sign accumulation
CW    s + d + 3 + k check-state word k written
W0    s + d + 3 + e R_new selected, P_new added and saturated
W1    s + d + 4 + e inverse rotation into the write register, lane parity and
                    sign change updated
W2    s + d + 5 + e SRAM write edge
PR    s + 2d + 4    layer parity and sign change, each ORed over the 16 lanes
                    into one register
===== ============= ============================================================

The last write of a degree-6 layer falls 16 cycles after its first read. The
architecture requires at most 18, so two cycles are left for transport
registers between the macros and the lanes.

The PR registers are placed in the layer engine beside the lanes, because the
syndrome unit and the schedule stand far from the lane region. PR loads at the
layer's last write edge, and the syndrome unit uses it in the next cycle. The
proof of an iteration and, with early stop, the end of the run therefore take
effect at edge s + 2d + 5 of the iteration's last layer, one cycle after its
last write edge.

6.2 Holds
---------

The write stages are timed from the layer's first read, so a layer is held
before its first read, never in mid-layer. The schedule table gives each layer
the gap from the previous layer's first read, which is the smallest that
meets all of these rules, across the iteration boundary too:

a. the posterior read port serves one edge a cycle;
b. the check-state read port serves one word a cycle;
c. the layer's first posterior write follows the previous layer's last one,
   so the write port, the adders and the write rotator never serve two layers;
d. the check-state writes of two layers never overlap;
e. every word that the layer reads was written at least one cycle before that
   read;
f. the first posterior write of an iteration comes after the proof of the
   previous iteration, so an early stop cancels it.

A degree-3 layer after a degree-6 layer therefore starts nine cycles after it,
three more than the read port alone allows. The first layer of an iteration
starts ten cycles after the last layer of the previous one, since rule f adds
the cycle of the PR register. The RTL follows the table. It checks rule e with
a scoreboard of the words in flight, and rule f with a count of the posterior
writes of each iteration.

6.3 Iteration and frame budgets
-------------------------------

An iteration is 480 posterior reads plus the holds. The required bound is 560
cycles and the plan 540. The schedule generator gives the figure in section
15, and the ITERATION_CYCLES register reports it from the RTL.

A 20-iteration frame in a back-to-back stream takes the posterior load (410
channel-buffer reads at five LLRs a cycle and 32 zero words for column 4), the
20 iterations, a CRC check of 64 posterior words and the unload (64 word reads
and 33 output beats). A frame whose last iteration is not proven adds a
syndrome pass of 488 cycles. The frame interval must stay within 12,000
cycles. Input for the next frame fills the other channel buffer meanwhile.

7 Frame sequence and acceptance
===============================

A frame is decoded as follows.

1. The oldest full channel buffer is taken. A malformed frame gives only its
   status word.
2. CONTROL is sampled (iteration limit, early stop, search enable).
3. The root is loaded from the channel buffer, with column 4 as zero.
4. The decoder runs up to the iteration limit. With early stop it ends after
   the first proven iteration, and no write of the next iteration is issued.
5. If the last iteration is proven, the CRC is checked.
6. Otherwise a syndrome pass counts the unsatisfied checks. A count of zero
   also leads to the CRC check. A non-zero count leads to the search, if it is
   enabled.
7. An accepted frame is unloaded from the posterior memory. A frame that fails
   without the search gives the root decisions from the posterior memory.

A frame is accepted only when its decisions are a codeword, shown by a proven
iteration or by a syndrome pass of count zero, and the CRC-16 matches. The CRC
uses the CCITT polynomial 0x1021 with the register preset to all ones, shifted
most significant bit first over u[0] to u[1007]. It matches when the result
equals u[1008] to u[1023], with u[1008] as its most significant bit. A codeword
whose CRC does not match at the root is reported as a CRC error.

8 Search
========

The search is depth-first, at most three flips deep and at most 16 hypotheses
per failing frame.

* Before the first restore, the root's 1,024 decisions are written to words
  410 to 441 of the frame's channel buffer.
* Candidates come from the first 16 unsatisfied checks of the parent: every
  variable that joins two or more of them, in order of first appearance, the
  checks taken in check-number order and each check's edges in the order of
  section 2.2, sorted by ascending posterior magnitude with ties kept in that
  order. At most eight are kept, each with its hard decision.
* A hypothesis restores its parent's restore point: the channel buffer for
  depth 1 (column 4 as zero), snap0 for depth 2 and snap1 for depth 3. Its
  candidate is written as +31 if the recorded decision is 1 and -31 otherwise,
  whatever was restored. Check messages start at zero.
* The hypothesis decodes for up to five iterations with early stop. A proven
  result or a syndrome pass of count zero goes to the CRC check. A match
  accepts the hypothesis, and a mismatch prunes it.
* A hypothesis whose unsatisfied count is not below its parent's is pruned.
  A kept hypothesis at depth 1 or 2 saves its posteriors, saturated to 6 bits,
  as the restore point of its depth, and its candidates are tried next.
* The search ends when a hypothesis is accepted, when 16 hypotheses have been
  decoded, or when every list is done. After an exhausted search the root
  decisions are unloaded from the channel buffer and the frame is reported as
  failed.

While the search runs, the input stream is held off once the other channel
buffer is full. Section 15 gives the cycle counts of one hypothesis and of the
longest exhausted search.

9 Clocks, resets and modes
==========================

The clocks and modes are listed below.

===== ========= ======= ==========================
Mode  core_clk  cfg_clk Held by case analysis
===== ========= ======= ==========================
func  13.333 ns 80 ns   test_mode = 0, scan_en = 0
shift 40 ns     40 ns   test_mode = 1, scan_en = 1
===== ========= ======= ==========================

core_clk and cfg_clk are asynchronous. Each has its own active-low reset,
asserted asynchronously and released through a two-stage synchronizer of its
own clock, which test_mode bypasses. Clock gates are sdlclkp cells behind the
clock_gate wrapper, with scan_en on the test enable, on the check lanes and on
the frame-side units that idle for whole phases of a frame.

The register port crosses between the clocks by a four-phase request and
acknowledge. Only the request, acknowledge and synchronizer levels and the
flops that form their load enables are reset. The held address and write data
on the cfg side and the read data on the core side have no reset and load only
when a transfer starts or when the access is made. Each load enable is an AND
of flops that the same reset clears to the disabled state, so it cannot turn
on while that reset asserts, whatever the skew of the reset tree. On the core
side these are the request synchronizer and access_ready, which holds
~acknowledge. On the cfg side they are the pin request, port_idle, which holds
~request & ~cfg_ack, and the inverted output of the acknowledge synchronizer,
which resets to 1. The interface specification gives the resets' effects and minimum
lengths.

The layer revision bits of the REVISION register come from eight conb_1 tie
cells in the register bank, one per bit, each behind the layer_revision_bit
wrapper (u_layer_revision_0 to u_layer_revision_7, cell u_cell). A bit is
changed by moving its net from the LO pin to the HI pin of its cell, so the
revision can follow a metal-only change. The base revision is a constant of
the RTL.

10 Floorplan
============

10.1 Outline
------------

Utilization is counted as the floorplan tools count it: the area of every
instance, synthesized standard cells and macros, over the core area. The ten
macros cover 2,470,081 um2 (six of 683.10 x 416.54 um and four of 479.78 x
397.50 um). With the planned 400,000 um2 of standard cells, 45% gives a core
area of (2,470,081 + 400,000) / 0.45 = 6,378,000 um2, and the 1.4:1 ratio a
core of about 2,988 x 2,134 um. The cells then fill about 10% of the area
that the macros leave. The outline is fixed at RTL freeze from the synthesized
area (section 15).

10.2 Arrangement
----------------

No macro is turned 90 degrees, because the macros' met4 supply stripes must
cross the horizontal met5 straps. Port 0 opens on the macro's south face in
the R0 orientation and port 1 on its north face. Every face that carries used
pins opens onto rows, so that read registers stand within about 100 um of the
dout pins, whose load limit is 27.6 fF. Channels between macros are at least
60 um wide, soft blockages keep logic out of the channel mouths that carry
buses, and macros lie flush with the core edge where a row would be shorter
than 14 um. The arrangement is listed below; the flow scripts place it by
query and record the placed coordinates in runs/.

=========== ============== ==================================================
Region      x (um)         Contents
=========== ============== ==================================================
North row   0 to 1,450     chbuf0, snap0 (port 0 faces the centre)
North row   1,520 to 2,570 post0, post1 mirrored (read port faces the lanes)
Centre west 0 to 760       west pins, input transpose, loader, search
Centre      780 to 1,460   cstate0 over cstate1, read ports facing each other
Centre east 1,520 to 2,570 schedule, rotators, 16 lanes, decoder control
East        2,570 to 2,990 output stream, CRC, registers, east pins
South row   0 to 1,450     chbuf1, snap1 mirrored
South row   1,520 to 2,570 post2, post3
South-east  2,570 to 2,990 register port, resets, scan pins
=========== ============== ==================================================

11 Power grid
=============

The grid is met1 rails, met4 straps over the cell areas and met5 straps over
everything, with the block's supply pins on met5. The macros join met5 at
their met4 supply stripes (vccd1, vssd1). The static IR limit is 2% per rail.
The strap pitch is derived in the flow settings from that limit, with 5 mW for
each active macro and the logic power of the workload run.

12 Clock structure
==================

The core_clk tree is designed above the leaf level and grown by the tree
builder below it. Its registers are shared out by region, the regions being
the parts of the core that the macros separate: the lane region in the
centre band east of the cstate macros, the east band beyond the posterior
macros, the south-east corner by the register port, the strip between the
cstate macros, the west band, and the rows below the north macro row and
above the south one (flow/clock_regions.tcl, with bounds taken from the
placed macros). The builder grows one tree below each region's root buffer
and one below each clock gate, with leaf clusters of up to 24 registers
within 60 um, and nothing above them. The builder leaves a register that
forms a cluster of its own on the net above the leaf buffers, one stage
early and on a long wire shared with up to eight buffer inputs, so each
such register is moved down to the leaf whose buffer stands nearest to it
(14 registers in runs/signoff25). A tree net whose load is over its
driver's limit (0.14 pF for a clkbuf_16, about 0.30 ns at ss) is then shared
out among clones of the driver, from the leaves up, so that no level is
added.

The clock gates are sdlclkp_4, each at the centre of the registers that it
gates. A gated clock whose registers lie in regions that the macros
separate has one gate per region: the snapshot datapath clock has four
(ring, write data, and the read registers beside snap0 and beside snap1),
with one enable and one test enable. No gated net crosses a macro
(make clock-gate-regions).

The core_clk pin stands on the south edge in the channel beside cstate1.
Two clkbuf_16 entry buffers, placed by the flow about every 1,000 um, bring
the clock up that channel to the row above the south macro row, east along
it and north through the lane region to the root buffer at the centre of
the lane region, at (2,065, 1,069) um. The root drives one branch per
region. A branch runs from a driver beside the root along a path clear of
the macros: west along the centre band for the strip, east for the east
band and the south-east corner, and north or south through the lane region
and then along the row beside the macro row for the north row, the south
row and the west band. The channel east of the cstate macros is crossed
only by the strip's own branch and at the two macro rows, so that the data
between the lane region and the west band keep its middle. A branch has a
clkbuf_16 repeater every 1,000 um or less, and a last stage of its own for
the region's root buffer and for each group of gates within 40 um. Every
region's registers sit the same number of stages below the root, the
builder's levels counted, so a short branch has its spare stages beside
the root. Delay cells in front of a region's root buffer or a gate then
bring each group's mean arrival at ss to within 0.13 ns of the latest
region's, where a cell leaves less error than none. Every clock cell keeps
two sites free on each side.

The macro clock pins are taken off before the builder runs and hung, port by
port, on the free leaf that clocks most registers on that port's read data.
A write-only port or an unused one takes the nearest free leaf. (The flow
also votes a write port by the registers one cell behind its inputs, but
every macro input has an input buffer, so that vote finds none. Voting
three cells back hung the cstate and posterior write ports on leaves of
their write registers up to about 1,000 um away, and was withdrawn.) A macro clock
pin more than 250 um from its leaf buffer gets a clkbuf_16 of its own
beside that leaf buffer, so that the wire to the macro, up to 800 um, does
not load the leaf's registers. The clock pin of an unused port (chip select
tied high) then gets a second clkbuf_16 at the row nearest the pin, if one
lies within 250 um. The long wire ends on that buffer's input, whose gate
area is 14 times the 0.06 um2 that the run-time LEF gives the macro pin,
and it is routed and repaired with the trunks. This applies to port 1 of
snap0 and snap1, whose second buffers stand in the channel east of them,
about 37 um from the pin. chbuf0 and chbuf1 stand at the core's west edge
with no row within 250 um of their port-1 clock pins, which keep the one
buffer and a wire of about 700 um on the pin.

The nets above the leaf buffers, 243 of them in runs/signoff29, are the
trunks. They carry a non-default rule of twice the minimum width and
spacing on met3 and met4.
The trunk stage (make trunks) routes them alone, before any signal net, with
via stacks down to the pins, repairs their antennas with diodes beside
their sinks, fixes every cell on them and writes a digest of their wires
and pins. scripts/clock_routing.py and scripts/clock_transition.py --trunks
must pass on that database before global routing starts. Global and
detailed routing, antenna repair and the ECO rounds then hold the trunks as
special nets, and each of those stages fails when a trunk's wire, pins or
cells differ from the digest. The global routes of the ECO rounds take
the trunks' met3 and met4 wires as routing obstructions. The signal
global route does not, because with them it planned a net from the
channel east of cstate1 round cstate1 (runs/signoff18). cfg_clk has a small tree of its own beside
the register port, behind one entry buffer, and its nets above the leaves
are trunks too.

The figures of the routed layout of runs/signoff29 are listed below, at
ss_100C_1v60 on the extracted wires without derates
(scripts/physical_figures.py), with the sign-off's clocks check and the
project's clock scripts, against the layout of release 1.3
(runs/signoff26).

================================================  ==================  ==================  ==========
Figure                                            runs/signoff29      runs/signoff26      Plan
================================================  ==================  ==================  ==========
core_clk levels from the pin                      14                  12
core_clk insertion delay, registers               3.72 to 4.38 ns,    3.67 to 4.14 ns,    about 3 ns
                                                  mean 4.07 ns        mean 3.94 ns
core_clk insertion delay, macro clock pins        3.90 to 4.83 ns     3.86 to 4.37 ns     balanced
Worst skew, registers that exchange data          0.505 ns            0.325 ns            0.3 ns
Port registers against their mean (clocks check)  0.221 ns, pass      0.198 ns, pass      0.5 ns
Clock-pin transition at tt (clocks check)         116.8 ps, pass      127.4 ps, pass      150 ps
Clock-net transition at ss (clock_transition.py)  0 of 9,047 pins     0 of 8,942 pins     0.40 ns
                                                  over, worst         over, worst
                                                  0.340 ns            0.364 ns
Trunk wire off met3 and met4 (clock_routing.py)   none                none                none
================================================  ==================  ==================  ==========

The core_clk tree of runs/signoff29 is listed below by level, as
scripts/clock_tree_report.py prints it from the routed database: the cells
N stages from the pin, their nets, the register and macro clock pins on
those nets, the routed wire by layer and the rising arrival at ss on the
extracted wires without derates. Levels 0 to 8 hold only trunks, all on
met3 and met4. Level 13 holds the second buffers of the unused ports of
snap0 and snap1, whose pins are the deepest sinks.

=====  ===========================================================================  ====  =========  ======  =======  =======  =======  =======  ==============  ==============
Level  Cells                                                                        Nets  Registers  Macros  met1 um  met2 um  met3 um  met4 um  Arrival min ns  Arrival max ns
=====  ===========================================================================  ====  =========  ======  =======  =======  =======  =======  ==============  ==============
0      clock pin 1                                                                     1          0       0      0.0      0.0      1.1     28.6           0.072           0.072
1      clkbuf_16 1                                                                     1          0       0      0.0      0.0    343.8    478.7           0.452           0.452
2      clkbuf_16 1                                                                     1          0       0      0.0      0.0    247.9    561.7           0.910           0.910
3      clkbuf_16 1                                                                     1          0       0      0.0      0.0     66.9     46.5           1.343           1.343
4      clkbuf_16 13                                                                   13          0       0      0.0      0.0   1331.4   1589.0           1.617           1.805
5      clkbuf_16 6, clkdlybuf4s18_2 1, clkdlybuf4s25_2 2, clkdlybuf4s50_2 4           13          0       0      0.0      0.0   2128.7   1292.5           1.817           2.699
6      clkbuf_16 14, clkbuf_2 3, clkdlybuf4s18_2 2, clkdlybuf4s50_2 1, sdlclkp_4 1    21          0       0      0.0      0.0   8784.8   4844.4           2.021           3.425
7      clkbuf_16 9, clkdlybuf4s25_2 1, clkdlybuf4s50_2 1, sdlclkp_4 21                32          0       0      0.0      0.0   3123.7    937.5           2.410           3.738
8      clkbuf_16 35, clkdlybuf4s18_2 4, clkdlybuf4s50_2 1                             40          0       0      0.0      0.0   5740.3   4896.0           2.944           4.023
9      clkbuf_16 151, sdlclkp_4 2                                                    153       1255       1   7271.2   6851.8   7303.8   5530.2           3.262           4.305
10     clkbuf_16 177                                                                 177       1332       0   9431.8   6989.1  10215.7   9829.5           3.559           4.384
11     clkbuf_16 433                                                                 433       4423      12  27435.4  21089.8   2240.8     88.1           3.807           4.716
12     clkbuf_16 7                                                                     7          0       5    632.7   1657.7    448.1   1139.0           4.280           4.575
13     clkbuf_16 2                                                                     2          0       2      6.4      3.1     65.1      3.1           4.693           4.834
All                                                                                  895       7010      20  44777.6  36591.5  42042.2  31264.7
=====  ===========================================================================  ====  =========  ======  =======  =======  =======  =======  ==============  ==============

The insertion delay misses the plan's 3 ns. A clkbuf_16 takes 0.3 to
0.45 ns a stage at ss, the pin lies 1.6 mm from the root behind two entry
buffers, and the registers lie six to eight stages below the root; the
balancing then delays every region to the latest one, the west band behind
three 900 um hops. The skew between registers that exchange data, 0.505 ns
in runs/signoff29 and 0.325 ns in runs/signoff26, is over the plan's
0.3 ns: the builder's trees spread their own registers by up to 0.43 ns in
the lane region before routing (reports/clock_regions.rpt), and the clone
pass moves drivers after the builder has balanced them. Since the register
port change (runs/signoff28) the builder gives the lane region one more
level. Port budgets count from the mean clock arrival at the registers, so
the insertion delay from the pin does not consume them.


13 Timing
=========

Setup is checked at ss_100C_1v60 with a late cell derate of 1.113 (5% OCV
times 6% aging), early 0.95, nets 1.05 and 0.95, and 0.40 ns uncertainty. The
SRAMs have only a typical view, so their cells get 1.166 late (10% times 6%
aging) and 0.90 early. Hold is checked at every corner with 50 ps uncertainty.
The maximum transition is 0.75 ns on data nets and 0.40 ns on clock nets.
Crossings between the clocks are bounded by set_max_delay of one core_clk
period, with set_false_path -hold.

The port budgets leave the following time inside the block, after the 0.40 ns
uncertainty.

===== ================= ======== =======================================
Edge  Ports             Budget   Left inside the block
===== ================= ======== =======================================
West  llr_*             8.7 ns   4.23 ns (input to flop, flop to output)
East  dec_*             6.0 ns   6.93 ns
South cfg_*             32 ns    47.6 ns against cfg_clk
South others (func)     5.333 ns 7.6 ns
All   every port, shift 16 ns    23.6 ns against 40 ns
===== ================= ======== =======================================

The llr inputs therefore go straight into flops at the west edge, and
llr_ready comes straight from a flop. dec_ready drives the load enable of the
dec_* output registers directly, because a registered copy would arrive one
cycle too late to tell whether the beat on the port was taken.

14 Scan
=======

The block has full scan with seven core_clk chains and one cfg_clk chain,
stitched by placement, each in one clock domain, so no lockup latch is needed.
No chain ends on a synchronizer's first stage. The scan ports exist in the RTL
with the outputs tied low, and the flow inserts the chains.

15 Figures
==========

The figures below were measured on the trial netlist. The run that gave each
one is named, and runs/ keeps the records.

================================ ============= ==================================
Figure                           Value         Source
================================ ============= ==================================
Iteration interval               517 cycles    schedule generator, bench register
Held layers, hold cycles         33, 37        schedule generator
Word hazard holds (rule e)       0             schedule generator
Load from the channel buffer     415 cycles    frame engine unit bench
Restore from a snapshot          517 cycles    frame engine unit bench
Snapshot save                    518 cycles    frame engine unit bench
Syndrome pass                    488 cycles    layer engine unit bench
Decoding run of N iterations     517 N + 14    layer engine unit bench
Output with CRC check            147 cycles    frame engine unit bench
Candidate selection, 16 checks   509 cycles    frame engine unit bench
Frame interval, 20 iterations    10,924 cycles bench run workload
One hypothesis                   at most       sum of the figures above
                                 4,631 cycles
Exhausted search, 16 hypotheses  at most       sum of the figures above
                                 73,892 cycles
Synthesis, LANES = 16            31,909 cells  flow synthesis, macros included
================================ ============= ==================================

A hypothesis takes a restore (415 cycles from the channel buffer at depth 1,
517 from a snapshot deeper), a decoding run of at most five iterations (2,599
cycles for five) and a syndrome pass of 488. A hypothesis proven before its
fifth iteration stops early. One that reaches a codeword adds its CRC check, a
proven one with no syndrome pass. A kept hypothesis at depth 1 or 2 adds its
save and its candidate selection, 1,027 cycles. The longest exhausted search
has two kept hypotheses at depth 1 and fourteen at depth 2, and takes 73,892
cycles from the first restore to the end of the sixteenth hypothesis. The
root's candidate selection, the save of its decisions and the unload come on
top.

The frame interval leaves 1,076 cycles of margin against 12,000. A failing
frame whose last iteration is not proven adds one syndrome pass of 488 cycles,
which still fits. The lane count is 16 because 8 lanes would move the cell
count further from the planned 36,000.

16 Spare cells and metal-only changes
=====================================

16.1 Spare groups
-----------------

The block carries spare groups so that a fault found after the base layers
are made can be mended in the metal layers alone. Stage 3_2_spares places
them after global placement and before scan stitching, one group for every
cell of a grid of about 200 um that holds registers, in the emptiest window
of three rows within 50 um of the grid point. A window lies on rows, outside
the macro halos and at least 5 um from the soft blockages over the channel
mouths. Each group holds the cells below.

========================= ===== ============================================
Cell                      Count Connection
========================= ===== ============================================
nand2_1, nor2_1, inv_1    2     inputs on the group's LO tie, output open
mux2_2                    1     as above (as wide as mux2_1)
xor2_1, a21oi_1, o21ai_1  1     as above
buf_4                     1     as above, for a long net
sdfrtp_1                  2     CLK on core_clk, SCE on scan_en, D on LO,
                                RESET_B on HI, in a scan chain
diode_2                   2     pin open
conb_1                    1     the group's LO and HI ties
========================= ===== ============================================

The gates, diodes and tie cells are dont_touch, so repair and the ECO rounds
leave them alone. The flops are not, because the clock tree builder stops
at a dont_touch register. They are clocked by the tree like any register
that core_clk clocks directly, and stitched into the chains, so that a
change that uses one moves only its D, RESET_B and Q nets and never a clock
leaf. A group is named spare_xII_yJJ by its grid column and row, and its
cells by their role (spare_x13_y00_mux2, spare_x14_y04_flop_0), so a change
file can name them.

A spare flop must share a leaf with registers that core_clk clocks
directly. Where every register near a group is behind a clock gate, the
nearest leaf of the ungated tree lies hundreds of micrometres away, and a
spare flop there stretched it to 740 um (runs/signoff23). The two flops of
a group with no directly clocked register within 60 um, the tree builder's
cluster diameter, therefore stand in a row of their own beside the nearest
such register, and the rest of the group stays on the grid. Such groups
lie in the write strips by the snapshot and channel buffer macros, between
cstate0 and the north posterior macros, and a few in the west band and the
lane region (17 in runs/signoff26). A change that uses one of those flops
reaches it in metal.

16.2 Layer revision cells
-------------------------

The eight tie cells of the layer revision (section 9) are dont_touch from
the netlist stage on, so that tie-fanout repair before placement neither
replaces nor renames them. Stage 3_2_spares places them FIRM in one row
beside the register bank's registers, one cell width apart with fill cells
between them, so that both pins of each cell can be reached on met1.

16.3 Metal-only change stage
----------------------------

A change is kept under eco/NAME: its RTL, model and bench changes as
patches that make applies to a copy of the released files, and a change
file of connect, disconnect and create_net lines that names instances and
pins of the release layout. The stage (flow/eco_metal.py and
flow/eco_metal.tcl) applies the change in passes, each from the release
DEF. It adds, removes, moves and resizes no instance, holds every
untouched net and every clock trunk, routes only the touched nets, and
answers an antenna violation by a jumper or by the nearest free spare
diode within 150 um of the gate, the distance within which every register
has a group. An untouched signal net that the router marks or names in DRT-1231
is routed again in the next pass and listed in the report; a trunk never
is. The stage compares the result with the release DEF and fails on any
difference outside the routed nets. The change is then extracted, timed
at each corner and streamed to GDS, and signed off by its own
configuration, which keeps the base layers, pins, outline and clock tree of
the release under a frozen table.

16.4 Figures
------------

The figures of the layout of runs/signoff29 are listed below, from
scripts/spare_report.py and the sign-off on the final database, with those
of release 1.3 (runs/signoff26).

======================================== ========================= =========================
Figure                                   runs/signoff29            runs/signoff26
======================================== ========================= =========================
Spare groups                             69 (16 cells each)        66 (16 cells each)
Spare cells, area                        1,104 cells, 9,098 um2    1,056 cells, 8,695 um2
Groups with their flops apart            19                        17
Largest register distance to a group     143.3 um (bound 150 um)   143.2 um (bound 150 um)
Spare flop to ungated register, worst    62.7 um (bound 120 um)    65.4 um (bound 120 um)
Utilization with and without spares      47.76% and 47.62%         47.64% and 47.50%
Revision cells                           8, FIRM, one row at       8, FIRM, one row at
                                         y 155.0 um                y 179.5 um
Spare flops, repair sized up             10 of 138                 7 of 132
Clock-pin slew at tt (clocks check)      116.8 ps on the worst of  127.4 ps on the worst of
                                         7,128 pins, limit 150 ps  7,121 pins, limit 150 ps
======================================== ========================= =========================

The first layout with spare groups, runs/signoff23, missed the clock-pin
slew at tt with 159.8 ps: two spare flops by snap0 shared a 740 um leaf
with chbuf0's read registers, and one lane register sat alone on a net
above the leaf buffers (runs/signoff25 gives the diagnosis).
