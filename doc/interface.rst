===========================================
addax_ldpc interface specification
===========================================

1 Ports
=======

The block has three data interfaces: the LLR input stream on the west edge,
the decoded output stream on the east edge and the register port on the south
edge. The ports are listed below. Budgets are input and output delays in the
functional mode, counted from the mean clock arrival at the registers.

========== === ===== ======== ========= =======================================
Port       Dir Width Clock    Budget    Function
========== === ===== ======== ========= =======================================
core_clk   in  1              13.333 ns decoder clock, 75 MHz
cfg_clk    in  1              80 ns     register port clock, 12.5 MHz
core_rst_n in  1     async              core reset, active low
cfg_rst_n  in  1     async              register port reset, active low
llr_data   in  48    core_clk 8.7 ns    eight 6-bit channel LLRs
llr_valid  in  1     core_clk 8.7 ns    beat valid
llr_last   in  1     core_clk 8.7 ns    last beat of a frame
llr_ready  out 1     core_clk 8.7 ns    beat accepted when valid and ready
dec_data   out 32    core_clk 6.0 ns    decoded bits or status word
dec_valid  out 1     core_clk 6.0 ns    beat valid
dec_last   out 1     core_clk 6.0 ns    status word beat
dec_ready  in  1     core_clk 6.0 ns    beat taken when valid and ready
cfg_req    in  1     cfg_clk  32 ns     request level
cfg_we     in  1     cfg_clk  32 ns     1 for a write
cfg_addr   in  6     cfg_clk  32 ns     register word index
cfg_wdata  in  32    cfg_clk  32 ns     write data
cfg_ack    out 1     cfg_clk  32 ns     acknowledge level
cfg_rdata  out 32    cfg_clk  32 ns     read data
test_mode  in  1     static             0 in the functional mode
scan_en    in  1     both     5.333 ns  scan shift enable, 0 in func
scan_in    in  8     both     5.333 ns  chains 0 to 6 on core_clk, 7 on cfg_clk
scan_out   out 8     both     5.333 ns  chain outputs
========== === ===== ======== ========= =======================================

In the shift mode both clocks run at 40 ns and every port has a 16 ns budget.
Every llr and cfg input goes straight into a flop, and every output comes
straight from a flop. dec_ready is the exception: it drives the load enable of
the dec_* output registers directly.

2 Input stream
==============

2.1 Transfers
-------------

A beat transfers on a rising edge of core_clk at which llr_valid and
llr_ready are both high. llr_ready may fall at any time, whether or not
llr_valid is high, and the source may change llr_data while llr_valid is low.
The source may lower llr_valid before its beat is taken.
A frame is 256 beats with llr_last on the 256th. Beat n of a frame carries
symbols 8 n to 8 n + 7, the LLR of symbol 8 n + i in bits [6 i + 5 : 6 i]. The
symbols are the variables 0 to 2047 of the code (the information bits u[0] to
u[1023], then the transmitted parity). An LLR is 6-bit two's complement and
positive for bit 0. The value -32 is taken as -31.

2.2 Frame length
----------------

A frame ends at the beat that carries llr_last. The outcomes of a frame's
length are listed below.

================================== ===========================================
Beats up to and including llr_last Outcome
================================== ===========================================
256                                decoded
fewer than 256                     malformed: only a status word is output
more than 256                      beats past the 256th are dropped, malformed
================================== ===========================================

A malformed frame is never decoded and never enters the search. Its status
word keeps its place in the output order.

2.3 Flow control
----------------

The block holds two channel buffers. One fills from the stream while the
other is decoded. llr_ready stays low while both are full, so a frame that
arrives during a long search waits at the port. A frame is written into the
buffer as it arrives. llr_ready also falls for about 25 cycles after every 16
beats, while the block writes one quarter into the buffer, and after
llr_last until the buffer is closed. A full-rate frame takes about 640 cycles.

3 Output stream
===============

3.1 Frame output
----------------

Each decoded frame gives 32 data beats and then one status beat with dec_last
high. Bit i of data beat b is the decision of u[32 b + i]. A malformed frame
gives the status beat alone. A beat transfers on a rising edge at which
dec_valid and dec_ready are both high. While dec_valid is high and dec_ready
low, dec_data, dec_valid and dec_last hold. Frames leave in the order in which
they arrived.

3.2 Status word
---------------

The fields of the status word are listed below.

===== =========== =======================================================
Bits  Field       Meaning
===== =========== =======================================================
0     accepted    the output is a codeword whose CRC-16 matches
1     malformed   the frame's length was not 256 beats; no data beats
2     crc_error   the root reached a codeword whose CRC-16 does not match
3     search_run  the search was entered
8:4   hypotheses  hypotheses decoded in the search, 0 to 16
10:9  depth       depth of the accepted hypothesis, 0 for the root
16:11 iterations  iterations run by the root
27:17 unsatisfied unsatisfied checks of the root, 0 when proven
31:28 sequence    frames taken since core reset, malformed ones included,
                  modulo 16, the first being 0
===== =========== =======================================================

The status word of a malformed frame holds only malformed and sequence, and
every other field is 0.

A failed frame (accepted and malformed both 0) carries the root decisions:
from the posterior memory when the search was not entered, and from the
channel buffer after an exhausted search.

4 Register port
===============

4.1 Transfers
-------------

The register port uses four-phase request and acknowledge signalling on
cfg_clk. A transfer proceeds as follows.

1. The controller drives cfg_we, cfg_addr and cfg_wdata and raises cfg_req.
   It holds them until it sees cfg_ack high.
2. The block performs the access in the core_clk domain and raises cfg_ack.
   For a read, cfg_rdata is valid from the same edge.
3. The controller lowers cfg_req.
4. The block lowers cfg_ack. cfg_rdata holds until the next read completes.

The controller must not raise cfg_req while cfg_ack is high. cfg_ack rises at
the fourth cfg_clk edge after the edge that first samples cfg_req high. When
that edge is the first after the cfg reset ends, cfg_ack rises at the fifth,
because after its reset the port waits until its acknowledge synchronizer
shows the acknowledge low.

4.2 Registers
-------------

The registers are 32 bits wide and are addressed by word index. They are
listed below. Bits not named read as zero, and writes to read-only registers
and to unused addresses are ignored.

===== ================ ====== ========== ====================================
Index Name             Access Reset      Content
===== ================ ====== ========== ====================================
0x00  ID               RO     0x4C445043 block identifier
0x01  CONTROL          RW     0x00000314 [5:0] iteration limit (0 acts as 1),
                                         [8] early stop, [9] search enable
0x02  STATE            RO     0x00000000 [0] a frame is being decoded or
                                         output, from the take of its
                                         channel buffer until its status
                                         beat is loaded into the output
                                         registers (a stalled output can
                                         still hold the frame's last data
                                         beat and its status beat after
                                         bit 0 falls),
                                         [1] the search is active,
                                         [2] both channel buffers are full
0x03  FRAMES_RECEIVED  RW     0x00000000 frames ended by llr_last
0x04  FRAMES_ACCEPTED  RW     0x00000000 status beats with accepted set
0x05  FRAMES_FAILED    RW     0x00000000 status beats with neither accepted
                                         nor malformed set
0x06  FRAMES_MALFORMED RW     0x00000000 status beats with malformed set
0x07  SEARCH_RESCUES   RW     0x00000000 accepted status beats with a
                                         non-zero depth
0x08  LAST_STATUS      RO     0x00000000 the last status word transferred
0x09  ITERATION_CYCLES RO     0x00000000 cycles from the first read of the
                                         first iteration to that of the
                                         second in the last decoding run,
                                         or to where the second would start
                                         in a run of one iteration
0x0A  SCRATCH          RW     0x00000000 no function
0x0B  REVISION         RO     0x00000200 [7:0] layer revision,
                                         [15:8] base revision
===== ================ ====== ========== ====================================

The counters count at the transfer of the status beat on the output port,
except FRAMES_RECEIVED, which counts one cycle after the beat with llr_last is
accepted.
They wrap at 2^32.

A syndrome pass is not a decoding run, so it leaves ITERATION_CYCLES as it
is.

REVISION identifies the layout. The base revision is 0x02 and changes only
with a new set of base layers. The layer revision is 0x00 and is raised by a
change to the metal layers alone, because each of its bits is taken from the
high or the low output of a tie cell of its own.

5 Requests that meet
====================

The outcomes where two requests meet on one register or resource are given
below.

=================================== =========================================
Case                                Outcome
=================================== =========================================
counter written in the cycle of its the counter holds the written value plus
event                               one; the event is not lost
counter read in the cycle of its    the read returns the value before the
event                               event
LAST_STATUS read as a status beat   the read returns the previous status word
transfers
CONTROL written during a frame      the frame keeps the values sampled when
                                    its decoding began; the next frame uses
                                    the new ones
frame arriving during the search    it fills the free channel buffer; once
                                    both are full, llr_ready stays low until
                                    the searched frame's buffer is released
register access across a core reset see section 6
register access across a cfg reset  see section 6
=================================== =========================================

6 Resets
========

6.1 Effects
-----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. The effect of each reset alone is given below.

========== ===================================================================
Reset      Effect
========== ===================================================================
core_rst_n Every core_clk register returns to its reset value. Both channel
           buffers are emptied, and a frame being received, decoded or output
           is dropped: dec_valid falls without dec_last. CONTROL, the counters
           and LAST_STATUS return to their reset values, and the sequence
           number restarts at 0. Beats of a frame that continues after the
           reset form a malformed frame at its llr_last. A register access
           that the core side has not yet performed is performed once the
           reset ends, so a read returns reset values and a write lands. An
           access that the core side performed less than about three cfg_clk
           periods before the reset can still complete on the cfg side with
           the value read before the reset, and a write made then is cleared
           by the reset. The cfg side is otherwise unaffected.
cfg_rst_n  The cfg side returns to idle: cfg_ack falls, the request level
           falls and cfg_rdata reads zero. An access that the core side has
           already performed stands. The controller repeats an access that it
           saw no acknowledge for; repeating a write is harmless, since every
           writable register loads the written value. The core side is
           otherwise unaffected and decoding goes on.
========== ===================================================================

6.2 Minimum length and first access
-----------------------------------

Each reset must be held low for at least four cfg_clk periods and 24 core_clk
periods (320 ns at the rated clocks), with both clocks running. That length
covers the following.

* A core reset that starts just after the core side raised its acknowledge
  must not let the core side repeat the access while the cfg side captures the
  read data. The cfg side sees the acknowledge within two cfg_clk periods and
  captures at once, so after four periods it has lowered its request before
  the core side leaves reset.
* A cfg reset drops the request level at once. The core side sees the fall
  after two core_clk cycles and lowers its acknowledge, which has left the
  synchronizers within four cfg_clk periods. The cfg side's acknowledge
  synchronizer resets to 1, and after the reset it shows the acknowledge low
  at the second edge, so the port starts its first transfer without further
  wait.
* The reset synchronizers need two edges of their clock to release.

No port accepts a transfer while the logic behind it is in reset: llr_ready
and dec_valid are low while core_clk logic is in reset, and cfg_ack is low
while the cfg side is in reset. During a core reset cfg_ack can rise only to
complete an access that the core side made before the reset, and only within
240 ns of the reset's start; no access is made while the core side is in
reset. The first access after a reset ends is served normally: a beat offered
in the first cycle after llr_ready rises is taken, and a register request
raised in the first cfg_clk cycle after cfg_rst_n's synchronizer releases is
performed, with cfg_ack one edge later than in other transfers (section 4.1).

7 Test ports
============

test_mode bypasses the reset synchronizers so that the scan controller drives
the resets directly. scan_en selects the shift path of every scan flop and
holds every clock gate open. In the functional mode both are held at 0.
