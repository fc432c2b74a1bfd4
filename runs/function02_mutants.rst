=========================================
function02: survivors of the mutant run
=========================================

The mutant run on the frozen RTL passed both bars and left the seven
survivors that function01 ended with::

  PASS  mutants      2 of 2 items passed, 417 s
        note: survivor 5 (all): rtl/decoder_control.sv:90: ... search_enable is never reset
        note: survivor 99 (control): rtl/search_control.sv:205: bit 3 of the value after
              'state <= FINISH;' stuck at 0, in the logic of ... index1

The sign-off bench drives and watches only the ports of addax_ldpc, because
the design check rejects a reference into the design. Each survivor was
therefore traced to what it changes in the RTL, as listed below. None of the
proofs of the sign-off tool decided within its time limit.

======== ====================================== ============================================ ===============
Survivor Change                                 What differs                                 Verdict
======== ====================================== ============================================ ===============
5        search_enable of decoder_control       nothing: it is loaded from CONTROL at every  equivalent
         loses its reset                        frame take, its one reader is the SYNDROME
                                                state, and a core reset returns to IDLE
13       lane clock gate enable stuck at 1      the check lanes are clocked while the        power only,
                                                engine is idle; every lane register is       unit check
                                                loaded again before a result is used
21       bit 5 of the snapshot address always   addr1 of the post macros while csb1 is       equivalent
         reaches post_rd_addr                   high; the snapshot address rests at 159
                                                (bit 5 clear) whenever another unit reads
92       read_hit0 also set by snap1 reads      the snap0 read register loads idle macro     equivalent
                                                data while data_select points at snap1;
                                                every snap0 read loads it again
99       bit 3 of the next index1 cleared in    after the eighth depth-1 candidate the list  seen at ports,
         NEXT                                   index wraps to 0, so a search whose eight    no case frame
                                                root candidates are all pruned runs on to
                                                16 hypotheses instead of ending at 8
103      check_parity of lane 10 loaded in      the register moves only between layers; the  equivalent
         every cycle                            first result of a layer reloads it and the
                                                syndrome unit reads it right after the last
107      save requests do not stop at word 160  two extra reads of posterior words 160 and   unit check
                                                161 in every save, whose data reach the      already there
                                                ring after the last pack
======== ====================================== ============================================ ===============

Two checks were added to the unit benches, which may look inside their unit.
tb_layer_engine now counts pulses of the lane clock at edges whose low phase
had run_busy low, and fails on any. With the gate enable tied high in a copy of
layer_engine.sv outside the repository, all 14 engine cases failed on that
check alone (``FAIL lane clock pulsed 517 times while the engine was idle`` in
the first case) while their results still matched the model. The frame engine
bench gained the case list_end from make_frame_cases.py: seeds 70142 (2.0 dB)
and 70084 (2.5 dB) under CONTROL 0x305, each with eight root candidates that
are all pruned, status 0x004a2888 and 0x10402888. With the mutant's change in
a copy of search_control.sv it failed with ``FAIL: beat 32 is 1/004a2908,
expected 1/004a2888`` (16 hypotheses). The existing read count of
tb_snapshot_memory already fails on survivor 107 (``FAIL save 0: posterior
word 160 read 1 times``). As the table expects, the copy with survivor 92
passed tb_snapshot_memory and tb_frame_engine, the one with 21 passed
tb_frame_engine, and the one with 103, applied to all 16 lanes, passed all 14
engine cases.

Survivor 99 is the only one seen at the ports. The sign-off bench compares
every status word, so it needs only a frame that takes the path, and the
model's cases held none. Seed 70142 at 2.0 dB is now the fourth frame of the
exhausted case in model/gen_cases.py, and tests/cases was generated again
(python3 -m model.gen_cases). The mutant run now catches 99 in the exhausted
run of the bench::

  signoff run signoff/addax_ldpc.toml --only lock,design,bench,coverage,mutants -j 4
  PASS  bench        16 of 16 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 426 s
        all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught

The table compares the figures.

================================ =========== ===========
Figure                           Before      After
================================ =========== ===========
Mutants caught, all modules      27 of 30    27 of 30
Mutants caught, control          16 of 20    17 of 20
Line coverage                    99.586%     99.586%
Branch coverage                  99.257%     99.257%
Sign-off bench, 12 runs          924,688     956,915
                                 cycles      cycles
Frame and snapshot unit benches  33.1 s      39.7 s
tb_layer_engine, 14 cases        32.5 s      31.8 s
================================ =========== ===========

The wall times of the unit benches were taken on a shared machine with a
load average near 13, so only the cycle counts compare exactly. The frame adds
32,227 cycles to the exhausted run, within the bench's limit of 40 s per run.

The unit benches and the sign-off bench ran through copies of
tb/unit/frame/run_frame_units.sh, tb/unit/engine/run_engine_units.sh and
tb/run_bench.sh that differ only in their build and working folders.
tb_frame_engine_rtl also passed with list_end (15 case runs on the RTL
engine).

Not checked: the unit benches are outside CI and outside the sign-off count,
so survivors 13 and 107 still count as survivors there. The verdicts of
equivalence rest on the reasoning in the table and on the unit runs, not on a
proof. Neither gatesim
nor the full unit suites (tb_rotator, tb_check_lane, tb_syndrome, the other
frame benches, run_assertion_checks.sh) were run.
