========================================================
rtl02: register port load enables under reset tree skew
========================================================

In a read of FRAMES_ACCEPTED the core side loads read_data at the edge at
which it raises acknowledge. From then on the load enable of read_data,
``read = request_seen & ~acknowledge & ~held_we`` in register_bank, was held
at 0 only by acknowledge. The core reset clears acknowledge and the second
stage of the request synchronizer through different branches of the reset
tree. Where acknowledge cleared first, ``read`` was 1 until request_seen
cleared, and a core_clk edge in that interval loaded read_data from counters
that the same reset was clearing. The cfg side, which the core reset leaves
running, then returned that value as a completed read. RTL simulation clears
every flop of a reset net at one instant, so no bench run had shown it. The
cfg side's start term, ``~request & ~cfg_ack & pin_req & ~acknowledge_seen``,
which loads the held request without reset that the core side reads, has the
same form.

Change
======

Every load enable of a flop without reset that the other clock captures is
now an AND of flops that the same reset clears to the disabled state.

* register_bank: access_ready (reset 0, loaded with ~request_seen) replaces
  ~acknowledge. Outside reset it equals ~acknowledge, and in the first cycle
  after reset, where the two differ, request_seen is still 0.
* cfg_port: port_idle (reset 0, loaded with the next ~request & ~cfg_ack)
  replaces ~request & ~cfg_ack in start. The acknowledge synchronizer resets
  to 1 (sync_2ff gains a RESET_VALUE parameter), so ~acknowledge_seen is
  also off in reset. After a cfg reset the port waits until the synchronizer
  shows the acknowledge low, so a request sampled at the first edge after
  the reset is acknowledged at the fifth edge instead of the fourth.
* REVISION: base revision 0x02, since the change needs new base layers.

Test
====

The register port unit bench (tb/unit/ports/tb_register_port.sv) gains
reset order cases. A group of flops is forced to its reset value one clock
edge before the reset reaches the rest, as reset tree skew can do.

* Core side, four edge offsets after the cfg side has caught the
  acknowledge: acknowledge and the counters first, or the request
  synchronizer first. read_data must keep V and cfg_rdata must return V.
* cfg side, a read and a write: request and cfg_ack first while the
  controller changes its address and data. The held request must not load
  before the reset ends.

A monitor also checks the edge at which cfg_ack rises in every transfer that
no reset meets (fourth edge, or fifth after a cfg reset). The new bench was
built against the RTL of release 1.3, with only its base revision set to
0x02 so that the REVISION reads agree, and failed with 14 errors::

   ERROR 9671560000000: read across a core reset (group 0 first): read_data 00000000, cfg_rdata 00000000, expected 5a2bd303
   ERROR 9686206000000: held request loaded in a cfg reset: we=1 addr=1 data=3f21797e, was we=0 addr=a data=c0de8681

Four reads across a core reset returned 0 and both cfg cases loaded the held
request. The other eight errors are the repeated accesses that followed. With
the acknowledge synchronizer of the new RTL set to reset to 0, the bench
failed with 172 errors, all ``cfg_ack at edge 4 after the edge that sampled
cfg_req (edge 1 after the cfg reset)``. With the new RTL the bench passes
three seeds (10,716 timed transfers in seed 1, 182 of them after a cfg
reset), and the top-level bench passes its twelve runs (frame_cycles 10,924,
iteration_cycles 517).

Not run
=======

The force model covers a skew of up to one clock edge between the two
groups. Skew longer than a clock period is not modelled, and no gate-level
simulation with reset tree delays was run.
