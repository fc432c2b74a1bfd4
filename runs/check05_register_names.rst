=================================================
check05: register names of the packed arrays
=================================================

The rtl check of runs/check03 failed on register pairing. Yosys turns the
unpacked register arrays of the RTL into memories, memory_share merges the
constant-address ports of neighbouring elements into wide ports, and
memory_map then names each flop by wide word. Four elements of token_word
and token_edge, and eight of current_min1, current_min2, current_index,
current_signs and current_parity, share one word, so the flop that holds
token_word[1][2] was named token_word[0][10]. Word j, bit k*W+b holds
element j*F+k, bit b (element width W, packing factor F). The order was
read from the synthesized logic (token_word word 0 bits 7:0 load from
edge_word, bits 15:8 from bits 7:0), not assumed.

flow/synth.tcl now reads each array's element width before synthesis and
renames every packed bit after its element, through a temporary name since
both numberings share names. The synthesis log gives 452 renamed bits. The
rename changes names only: synth_stat.rpt is identical to that of the
previous script, and a comparison of the two netlists without names found
the same cells and connections.

The check ran on the synthesized netlist of the changed script, read into a
database (stage 2_1_netlist), with a copy of signoff/addax_ldpc.toml
pointing at it:

.. code-block:: text

   signoff run TRIAL.toml --only rtl,equiv -j 4
   PASS  equiv        6 of 6 items passed, 21 s
   PASS  rtl          7 of 7 items passed, 291 s

================================  ===================  ===================
Figure                            check03              check05
================================  ===================  ===================
Registers differing from the RTL  1,366 of 6,876       none (7,007 of 7,010 proved)
Macro inputs differing            34 of 582            none (582 of 582 proved)
RTL registers without a partner   137                  6
Random runs (64 x 20,000 cycles)  not reached          0 differences
================================  ===================  ===================

The registers the plain names already matched (check_parity, sign_change,
stream_base and others) had failed only as fan-out of the misnamed arrays.
Registers that synthesis merges carry one name and are paired by the tool as
copies (post_wr_data bits 5 and 6 into bit 7 as sign extension, the top
channel-buffer address bit, window_base[1], beat_last, frame_release).

Three points rest on the random runs and not on a proof:
u_syndrome.unsat_count[1], [2] and [4], whose next state adds a 16-input
population count that ABC restructured. The six RTL registers without a
partner are u_posterior_loader.lanes[95:90], which the loader never reads
(lane 15 of a word always comes from the read data), so synthesis removes
them. Neither is a naming matter. This run used the netlist before placement;
the rtl check on the final layout is part of the full sign-off run.
