run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
place01,global placement timing-driven (stopped after 11 min),,,,,,
place01,repair_design on wirelength-driven placement (flow view),-23.810,,,,,
place01,repair_design with fanout trees (flow view),-4.213,-430.200,,,,
place02,detailed placement with read registers at their pins,0.004,0.000,0.064,0,,2953300
place03,detailed placement with ABC buffers removed,0.008,0.000,0.063,0,,2965709
cts01,clock trees with pre-inserted root buffer (stopped),-25.840,,-29.220,,,
cts01,clock trees and repair (placement estimate),0.130,0.000,0.020,,,2991848
route01,global route with placement adjustments (stopped in antenna repair),-0.610,-43.890,-0.390,70,,
route01,global route with own adjustments and repair (routed estimate),-0.380,-25.430,-0.150,0,,
route01,after antenna repair and trunk rule (routed estimate),-0.710,,-0.190,0,,3001285
route02,detailed route (stopped in iteration 9; not converged),,,,0,1155,
route03,trial a: detailed-placement padding (routed estimate),-1.410,-235.720,-1.310,1796,,
route03,trial b: global and detailed padding (routed estimate),-0.660,-35.920,-0.300,0,,
check05,register names of packed arrays (rtl check on synthesized netlist),,,,,,
function02,mutant survivors: frame list_end and unit checks (signoff --only mutants),,,,,,
route04,padded placement: routed estimate after repair (detailed route then 0 violations),-0.610,,-0.360,0,0,
route05,ECO trial on the routed database (flow view after repair; stage removed),0.055,,0.050,,0,
signoff01,first full sign-off of the routed layout (commit 3db7070),-0.215,,-0.697,0,0,487638
signoff02,make signoff in a clean clone at a36f844 (stopped after detailed route at 0 violations: ODB-0269 missing reports folder),,,,0,0,
route04,trial on the netlist before the rename (lost: GRT-0183 in antenna repair after 0 violations),,,,0,0,
signoff03,make signoff from a clean checkout at 1268e8e (full sign-off; only stale pending row failed),-0.190,-1.681,-0.709,0,0,487728
route06,"input buffers and clock wire limit at six threads (flow view after clock tree; stopped after the first detailed route: 45 antenna nets, none at an SRAM pin)",0.060,0.000,0.020,,,
signoff04,make signoff from a clean checkout at 9eebc43 (stopped after lvs; antenna rounds stopped on GRT-0183),-0.687,-9.935,-0.553,0,0,
signoff05,second antenna stage on the 9eebc43 layout (104 clock nets open; stage taken out),-0.467,-1.156,-0.047,0,0,486720
signoff06,make signoff from a clean checkout at e449fe0 (own clock tree top; equiv and rtl fail on two macro clock pins),-0.100,-0.105,0.039,0,0,477593
rtl01,lane parity and sign-change OR registered beside the lanes (bench 12 of 12 bit-exact; iteration 517 and frame 10924 cycles; no layout run),,,,,,
cts02,clock tree trials on the 9eebc43 placement (builder below a scripted root and entry kept; a tree placed wholly by script dropped for its 2.7 ns spread),,,,,,
cts02,flow trial of 709c2b1 to detailed routing (flow view after global-route repair; GRT-0183 in antenna repair and DRT-0352 on congested guides found and fixed; detailed route 0 violations and 0 antenna nets),-0.150,-0.990,-0.000,2,0,
route07,flow extracted reports against the sign-off on the e449fe0 layout (every slack within 1 ps and every count equal),-0.100,-0.105,0.039,,,
route08,ECO round trials on the 9eebc43 routed database (flow view after repair before routing; eight trials and none ended with a routed database),0.153,0.000,0.050,,,
signoff07,make signoff from a clean checkout at df9c540 (macro clock pins on free leaves; equiv and rtl pass; hold misses at tt and ff),-0.149,-0.580,-0.088,0,0,485179
cts03,own top of the core_clk tree on a 4-thread rebuild of df9c540 (flow extracted reports after detailed routing; clones beside their drivers),-0.320,-0.631,0.009,0,0,
route09,ECO round with every other net held on the df9c540 routed database (t5 checkpoint extracted; the stage itself stops on 15 antenna nets),-1.229,-16.550,-0.006,,0,
signoff08,"make signoff from a clean checkout at 899b2f6 (own clock top; setup, hold, port skew and clock-pin slew pass; electrical open)",0.102,0.000,0.028,0,0,481901
route10,wire model fitted to the signoff08 extraction and tried at global routing (flow estimate on the re-route after repair; stopped on EST-0104),-1.410,-13.980,0.020,0,,
route10,second trial: repair after the antenna repair in its own session on the platform wire model (flow extracted reports; transition 482 pins at ss),0.107,0.000,0.024,0,0,
release01,release 1.0: make signoff and signoff run --release from a clean checkout at 3741602 (layout of signoff08 rebuilt byte for byte; electrical open),0.102,0.000,0.028,0,0,481901
route11,buffers at the corners of paths round the macros (trial from the signoff08 fanout trees; 406 drivers unannotated in the extraction; not in the flow),-1.395,-28.227,0.043,0,0,
route12,ECO buffers every 300 um along the routes of the nets over a limit; one round on the signoff08 layout (flow extracted reports; transition 59 pins at ss),-0.488,-0.618,0.028,0,0,
route12,ECO buffers every 600 um on the nets over a limit; two rounds on the signoff08 layout (transition 31 then 29 pins at ss; capacitance 0),0.099,0.000,0.028,0,0,
route12,ECO buffers every 600 um on the nets over a limit or over 0.65 ns at ss; rounds 1 and 2 on the signoff08 layout (transition 12 and 12 pins at ss),0.130,0.000,0.027,0,0,
cts04,CTS_MAX_WIRE 1000 from the signoff08 placement (layout byte for byte that of signoff08),0.102,0.000,0.028,0,0,
cts04,a diode at every clock trunk input from the signoff08 placement (clock nets over 0.40 ns: 4; not in the flow),-0.161,-0.161,0.020,0,0,
cts04,trunk diodes and every trunk held special during both antenna repairs (stopped at global routing on GRT-0232),,,,,,
signoff09,make signoff from a clean checkout at 4aa17f2 with three ECO rounds in the chain (electrical passes; 4 shorts and 17 spacing errors from the rounds' routing; not kept in the chain),0.118,0.000,0.027,0,21,486270
signoff10,make signoff at 76ed4de resumed in the signoff09 clone from the ECO rounds (held nets keep their pin patches; routing/drc/lvs and electrical pass; clocks fails on tt clock-pin slew),0.116,0.000,0.027,0,0,486298
cts05,ECO round 1 on the signoff10 input with fixed fill cells over the clock wires (0 clock leaf nets routed again; 0 opens and violations),,,,,0,
cts05,global and detailed route from the signoff10 clock tree with trunk guides kept through antenna repair (clock_routing 709 pieces; clock nets over 0.40 ns: 3),,,,0,0,
cts05,clkbuf_16 clone limit 0.10 pF with trunk guides from the signoff10 placement (clock nets over 0.40 ns: 5; not in the flow),0.035,0.000,0.012,0,0,
signoff11,make signoff from a clean checkout at 59e9ad9 to fe5774c (round 1 stopped on 6 shorts and then on DRT-0218; with fill cells beside held wires the rounds ran but the run was stopped in round 3; flow reports after round 2),-0.948,-6.265,0.021,0,0,
signoff12,make signoff resumed in the signoff11 clone at the first ECO round at 42d005e and c025a10 (held nets beside diodes after routing released and routed globally again; router stopped on DRT-0218 both times),,,,,,
signoff13,make signoff at 314f692 (flow bf4f06c) resumed in a clone of the signoff10 build at the ECO rounds (clock keep-out; clocks passes; electrical open on 4 slew pins and 1 cap pin; rebuilt fails on the old views),0.110,0.000,0.024,0,0,486558
cts06,clone shares cut along the axis of smaller shares from the signoff13 placement (trial ck9; stopped in global routing; largest clone net 1660 um half perimeter; not in the flow),,,,,,
cts06,obstruction-aware tree builder with a buffer every 500 um from the signoff13 placement (trial ck10; 6_2_routed; clock nets over 0.40 ns: 6 at 0.906 ns; not in the flow),,,,,0,
signoff14,make signoff at 960542a then a3c31a4 resumed in a clone of the signoff13 build at the reports of detailed routing (four ECO rounds; SIGNOFF PASS; own checks clock_routing and clock_transition fail),0.119,0.000,0.027,0,0,486663
signoff15,make signoff from a clean checkout of a0aa99a with an empty build folder (SIGNOFF PASS; byte-identical to signoff14; own checks clock_routing and clock_transition fail),0.119,0.000,0.027,0,0,486663
release02,make signoff and signoff run --release from a clean checkout of e92c403 (release 1.1; SIGNOFF PASS 30 passed; --release SIGNOFF PASS 31 passed; byte-identical to signoff14; own checks clock_routing and clock_transition fail),0.119,0.000,0.027,0,0,486663
signoff16,make signoff from a clean checkout of 62fea29 (snapshot clock tree split by region; clock pins over 0.40 ns 0 at 6_2; stopped in ECO round 2 on DPL-0033; setup after ECO round 1; reverted in 1185561),-0.602,-2.499,0.028,0,,
signoff16,trial from the signoff14 placement with the first region split (buffer behind the gate cloned by the share step; 6_2_routed: 1 clock net over 0.40 ns at 0.646 ns on the gate output; led to a branch driver beside the gate in 62fea29),,,,,0,
cts07,trunks routed alone in a new stage 5_2 and held through 6_1 and 6_2 from the release02 5_1 layout (trial 1 at six threads; 6_2_routed; ECO round 1 setup -0.967 ns; clock_routing 0 pieces off met3/met4; clock pins over 0.40 ns at ss 14 on 4 nets),0.099,0.000,0.002,0,0,
cts07,trial 2 with the held trunks as routing obstructions at 6_1 (6_2_routed; clock_routing 0 pieces; clock pins over 0.40 ns at ss 22 on 4 nets; hold at ff -0.007 ns on 1 endpoint; no ECO round),0.379,0.000,-0.007,0,0,
route13,runs/signoff16 5_1 with the trunk rule off clknet_2_1_0_core_clk_regs through 6_2_routed (first global route converged at 25 iterations; 103 repair buffers; setup at ss on net1586),-0.325,,,0,0,
cts08,trial t1: designed clock top on the four-gate RTL placement with the trunk stage and trunks held without obstructions (6_2_routed extracted; clock_routing 0 pieces; clock_transition worst 0.351 ns; 119 transition pins over at ss before the ECO rounds),0.272,0.000,0.009,0,0,
signoff17,make signoff from a clean checkout of 832b39d (designed clock top; trunks through the channel east of the cstate macros; 6_2_routed extracted; stopped in ECO round 1 once trial t1 showed the ECO rounds rerouting a channel net round cstate1; replaced by signoff18),0.264,0.000,0.036,0,0,
cts08,trial t1 after ECO rounds 1 and 2 (6_4_eco extracted; a net from the channel east of cstate1 to the strip rerouted round cstate1 in round 1: 672 to 2137 um; 8 endpoints),-0.618,-1.577,0.009,0,0,
cts08,trial t1 with ECO rounds 1 to 3 run again with the trunks held and taken as obstructions in every ECO global route (global routing itself without obstructions; 6_5c_eco extracted),0.275,0.000,0.088,0,0,
cts08,trial t4 from the signoff18 5_2 database: global routing with -critical_nets_percentage 10 (6_2_detailed; the channel-to-strip net still routed round cstate1 at 2288 um; stopped there),,,,0,,
signoff18,make signoff from a clean checkout of cdd955f moved to 1269377 before the ECO rounds (designed clock top with the channel kept clear; trunks routed first; ECO rounds with trunk obstructions; FLOW_THREADS=6; SIGNOFF FAIL 26 passed: slack -0.294 ns on 2 endpoints; clocks tt slew 151 ps on 4 pins; electrical 6 pins at ss; rebuilt on the release views; clock_routing and clock_transition pass),-0.294,-0.555,0.010,0,0,481709
cts08,trial t2 under make on the four-gate placement (trunk stage stopped on its own check: 4 met3 spacing violations between two delay cells' nets placed on one spot; one left with later cells 10 um apart; led to CTS_CELL_PADDING),,,,0,4,
cts08,"trial t3 from the signoff17 4_3 database with the entry chain and the north/south/west branches through the lane region (5_2 trunks: 218 routed, 0 violations; clock_transition --trunks worst 0.285 ns; trunk wire in the channel east of the cstate macros 784 um against 1995 um)",,,,0,0,
signoff19,make signoff from a clean checkout of 98a42e2 (global routing without trunk obstructions; far macro clock pins on a clkbuf_8 beside their leaf; ECO resizes weak drivers; eight threads; every sign-off item passed apart from three stale pending rows; clock_transition failed on 7 macro clock pins at up to 0.522 ns),0.413,0.000,0.010,0,0,480920
signoff20,make signoff from a clean checkout of 2c66b45 (clkbuf_16 macro clock buffers; stopped in ECO round 2 by 4 met1 spacing violations against held nets; 6_3_eco extracted),0.366,0.000,0.030,0,4,
signoff21,make signoff from a clean checkout of dc1362d (write ports voted three cells back; registers not resized; stopped in ECO round 3; macro write clock pins 0.80 to 1.45 ns at ss; 6_4_eco extracted),-0.077,-0.126,0.010,0,0,
signoff22,make signoff from a clean checkout of 4b1d28e (designed clock top; trunks routed first and held; signal global routing without trunk obstructions; far macro clock pins on a clkbuf_16 beside their leaf; ECO resizes weak logic drivers; eight threads; SIGNOFF PASS 30 passed; every own check passes),0.406,0.000,0.012,0,0,481430
release03,signoff run --release on the runs/signoff22 build at commit ee7a932 (release 1.2; make rebuilt no stage at ee7a932; SIGNOFF PASS 31 passed; record 17 of 17 and rebuilt 3 of 3),0.406,0.000,0.012,0,0,481430
signoff19,trial of flow/eco_paths.py with driver resizing on the runs/signoff18 6_5_eco database and eco.tcl on the result at four threads (4 drivers resized; round routed with 0 violations; led to commit 98a42e2),,,,0,0,
signoff20,trial of two eco.tcl passes releasing the held nets named by router markers on the runs/signoff20 6_4_paths database at eight threads (4 violations reproduced; both stopped on DRT-0218; not kept),,,,0,4,
signoff23,make signoff from a clean checkout of ccce86c resumed at bace464 from the first ECO round (REVISION register; 66 spare groups; ECO round 2 retried with the marker nets routed again; eight threads; SIGNOFF FAIL 29 passed: clock-pin slew at tt 159.8 ps on three spare flops; every own check passes),0.126,0.000,0.016,0,0,490049
signoff24,make from the clock stage on a copy of the runs/signoff23 build at c6b7b47 then 41659a6 then b1ce1b9 (spare flops on the nearest free leaf; trunk stage stopped twice on met3 spacing between delay-cell nets; third try -1.027 ns setup at 6_2 and ECO round 1 stopped on ODB-0373; reverted in e5c305f),-1.027,-5.397,0.023,0,4,
eco01,make eco-signoff of eco/rehearsal on the runs/signoff23 layout at e5c305f with ECO_SIGNOFF_FLAGS=--record (9 spare cells; 22 nets routed; 0 untouched nets routed again; ECO METAL PASS; SIGNOFF FAIL 29 passed: only the base layout's clock-pin slew at tt; equiv and frozen pass),0.126,0.000,0.016,0,0,490049
signoff23t,trial of the second eco_round attempt on the stopped 6_4_paths database of runs/signoff23 at six threads with _11097_ and read_data[27] routed from global routing on (0 violations in 346 s; led to commit bace464),,,,0,0,
eco01t,trials of flow/eco_metal.py on the runs/signoff23 6_2 database at four threads (first change stopped on a met2 antenna at output262/A with no spare diode near; 800 um net into a mux input kept a met4 antenna with two spare diodes; three buf_4 cleared it; equivalence passed and failed as it should on a swapped mux input),,,,0,0,
signoff25,make signoff from a clean checkout of 190f390 at eight threads (spare flops of 17 groups beside directly clocked registers; 14 registers moved from upper tree nets to leaves; SIGNOFF FAIL 28 passed: setup -0.754 ns at ss on two nets that global routing sent round cstate1; clock-pin slew at tt 127.4 ps passes and the pending row covers nothing; spare report passes),-0.754,-2.971,0.031,0,0,487650
signoff25t,trials on the runs/signoff25 build at four threads (net1898 routed alone from global routing in an ECO session: 2235 -> 483 um; first ECO round with the detour step of e78db8b: net1898 and net4337 routed in 553 and 609 um; the clock-stage estimate of tt clock-pin slew on the runs/signoff23 placement 185 -> 123 ps),,,,0,0,
signoff26,make signoff from a clean checkout of e78db8b at eight threads; clone moved to 29a2406 (pending emptied; documents only) before the sign-off (ECO round 1 routed the two detours again: 553 and 609 um; SIGNOFF PASS 30 passed; every own check passes; rehearsal ECO SIGNOFF PASS),0.109,0.000,0.027,0,0,487086
eco02,make eco-signoff of eco/rehearsal on the runs/signoff26 layout within its make signoff (9 spare cells; 22 nets routed; 0 untouched nets routed again; ECO METAL PASS; 1080 dont_touch marks set again; SIGNOFF PASS 30 passed with frozen and equiv),0.109,0.000,0.027,0,0,487086
release04,signoff run signoff/addax_ldpc.toml --release -j 10 at d74e73e on the runs/signoff26 build (make rebuilt no stage; SIGNOFF PASS 31 passed; record 17 of 17 and rebuilt 3 of 3),0.109,0.000,0.027,0,0,487086
signoff27,make signoff from a clean checkout of cb00f14 at eight threads (register port change; base revision 0x02): stopped in ECO round 1 on DPL-0033 (a diode of the detailed-routing antenna passes against the tie cell snap1.u_macro_65); extracted timing of the routed database (setup at ss; hold worst at ff),0.120,0.000,0.022,0,,
signoff28,make signoff from a clean checkout of 90bfabd at eight threads; clone moved to 6488605 (records and the rehearsal change file) before the sign-off and to 814dee1 (ECO stage diode reach) before the rehearsal (SIGNOFF PASS 30 passed; every own check passes but clock_transition: 0.505 ns on snap1 clk1 with 121 antenna diodes; not signed off),0.175,0.000,0.023,0,0,495127
eco03,make eco-signoff of eco/rehearsal on the runs/signoff28 layout (change file for the new netlist; at 6488605 eco_metal stopped on an antenna with no spare diode within 60 um; at 814dee1 the sign-off failed electrical with 1.248 ns on an o21ai_0 net; at f2e748d 11 spare cells; 24 nets; 1 untouched net routed again; 1 spare diode; ECO METAL PASS; SIGNOFF PASS 30 passed with frozen and equiv; clock_transition fails on the base pin),0.174,0.000,0.023,0,0,495127
rtl02,register port load enables from flops that their reset clears (port unit bench 3 seeds pass with reset order cases and the exact cfg_ack edge check; the same bench on the release 1.3 RTL 14 errors; with the acknowledge synchronizer resetting to 0 172 errors; top-level bench 12 of 12; frame 10924 and iteration 517 cycles),,,,,,
eco03t,trial of the new rehearsal change file on the runs/signoff27 routed database at four threads (revision bit 0 to HI left three met1 shorts against layer_revision[1] and [4]; routed again; layer_revision[1] at 400.85 against 400 met3 side area with no spare diode within 60 um; stage failed),,,,,,
signoff29,make signoff from a clean checkout of 9f4ca0d at eight threads (second clkbuf_16 at the row nearest an unused port's clock pin); clone moved to 9e96b7e (specification and README) before the sign-off (SIGNOFF PASS 30 passed; every own check passes; clock_transition worst 0.340 ns; snap1 clk1 0.505 to 0.078 ns; first ECO round run again after three met1 markers),0.253,0.000,0.024,0,0,494637
eco04,make eco-signoff of eco/rehearsal on the runs/signoff29 layout (change file of runs/eco03 unchanged; 11 spare cells; 23 nets; 2 untouched nets routed again after markers; 1 spare diode; ECO METAL PASS; SIGNOFF PASS 30 passed with frozen and equiv; eco-signoff PASS),0.253,0.000,0.024,0,0,494637
release05,release 1.4: signoff run --release at 0b639dc on the build of runs/signoff29 (clean checkout of 9f4ca0d; make rebuilt no stage; SIGNOFF PASS 31 passed with record 17 of 17 and rebuilt 3 of 3; every own check passes),0.253,0.000,0.024,0,0,494637
signoff29t,trial of the 9f4ca0d clock stage from the runs/signoff28 placed database (4_3) through global routing at eight threads (243 trunk nets; trunk stage checks pass; the two new trunks 673 and 686 um with no diode; global-route estimate setup +0.16 ns and hold +0.05 ns as in runs/signoff28; led to the clean run),0.16,,0.05,0,,
