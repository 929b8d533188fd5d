run,commit,stage,clock_ns,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
r01,8410c4d,global placement,8.51,-1.16,-68.47,-0.56,471 (GPL estimate),not run,558594,22207,first synthesis and placement; trim depth 32; all setup misses start at s_axis_tvalid
r02,1243cfc,global placement,8.51,+0.62,0.00,-0.55,GPL estimate 33% of tiles,not run,651478,25633,trim depth 64; input port restructured; hold misses are the SRAM inputs (1024 endpoints) before repair
r03,54f2dd8+depth 64,global route,8.51,-0.38,-18.1,+0.030 (fast),0,not run,800363,33366,stock clock tree (CTS_BUF_DISTANCE 200); insertion 3.67 ns mean and spread 0.85 ns over all sinks; RTL before the input-port fix
r04,1243cfc,clock tree,8.51,+0.053,0.00,met,not run,not run,688759 (at placement),not counted,scan chains and 192 spare clusters inserted before repair; trial in its own build folder
r05,ce35f13,GDS and partial sign-off,8.51,+0.007 (signoff),0.00,-0.19 (func) / -1.71 (shift),0,0 router markers; LVS clean; DRC 2 NW.b1 markers so far (not finished),811191,34099,first routed GDS; stock clock tree; no scan chains or spares; insertion 2.92 ns and skew 0.86 ns by signoff; IR drop 0.13%
r06,42e07ea,global route (stopped),8.51,-0.086 (GRT),n/a,-0.147 (GRT repair),0,not run,853973 (tree stage),37200 (tree stage),first run with chains and spares; stock tree 4.05 ns latest and 0.76 ns spread at the tree stage; hold repair at global route too slow; stopped by the session's end
r07,b17882a,global route (stopped),8.51,met at GRT before repair,0.00,-0.231 (GRT before repair),0,not run,not counted,not counted,scripted trunk and taps; tree stage 3.36 ns latest and 0.48 ns spread (estimate); A_ADDR hold 0.62 ns short at global route; stopped
r08,7e8c11c,GDS and full sign-off,8.51,+0.102 (signoff),0.00,-0.062 (19 scan inputs fast),0,0 router markers; LVS clean; DRC wells and back end 0 markers,897014 (GRT),39818 (GRT),ICG clones and delay cells on macro inputs; own clock script 2.48 ns latest and 0.62 ns skew; netlist name clash stopped the logic checks; spares unpowered; 33 slew and 25 capacitance pins over
r09,5eace3f,tree stage (stopped),8.51,+0.128 (tree stage),0.00,+0.144 (tree stage),n/a,not run,not counted,not counted,first tree balanced on Metal5 clock wires: 0.30 ns spread at the tree stage (estimate); stopped for the fixes found on r08
r10,fca137c,GDS and sign-off without DRC,8.51,-0.21 (signoff; 8 cloned-gate enables),0.00 (hold),met (signoff),0,not run (r08: 0 markers); 1 antenna net,885088 (GRT),39172 (GRT),fixes after r08; own clock script 2.77 ns latest and 0.56 ns skew (pass); gatesim equiv rtl crossings grid parasitics power ir pass; 12 slew and 18 capacitance pins over
r11,623d43d,GDS and sign-off without DRC (stopped),8.51,met (signoff; 57 of 57 slack items),0.00,met (signoff),0,not finished; router checker 7999 min-area Metal2 and 2 spacing faults,823224 (final),39605 (final),routed-layout ECO stage with a full reroute; tree of buf_8 and buf_4; three more spare gates; flow clock 2.756 ns latest and 0.439 ns spread after the ECO; 9 slew pins and 1 capacitance pin over; 5 scan inputs lost their port buffers
r12,a3576c5,detailed route (stopped),8.51,n/a,n/a,n/a,0,not run,not counted,not counted,ECO with scaled extraction and placement estimate; its trial on r10 stopped with EST-0104; the ECO stage was taken out
r13,4e00582,GDS and full sign-off,8.51,+0.181 (signoff),0.00,+0.054 (signoff fast),0,0 markers (kit deck); router checker pass,832583 (final),40130 (final),no routed-layout ECO; balance on Metal5 at 0.16 fF/um; 30% electrical margin at global route; own clock 2.712 ns / 0.538 ns; SIGNOFF FAIL on 9 slew pins 1.2% over and 8 unbuffered scan_in ports and on the faults check (own spare check knew only the old cluster)
r14,258ea5e,GDS and full sign-off,8.51,+0.202 (signoff),0.00,+0.063 (signoff fast),0,0 markers,833013 (final),40121 (final),scan_in buffers; 40% electrical margin at global route; own clock 2.716 ns / 0.582 ns; SIGNOFF PASS for eeu (30 checks); own checks pass
b01,f143940 (scripts) on r14,revision B step 2 GDS and sign-off without DRC,8.51,+0.075 (signoff),0.00,+0.062 (signoff fast),0,not run; router checker 6 Metal2 spacing faults,same as r14,same as r14,metal-only ECO on spares: 14 and 25 spare cells; equiv rtl frozen pass; base-layer XOR clean; scan shift pass; clock 2.717 ns / 0.582 ns
r15,c884933 (flow) and aa48d15 (B scripts and sign-off),clean-checkout build to GDS and full sign-off of A and both B steps,8.51,+0.202 (signoff),0.00,+0.062 (signoff fast),0,0 markers,833013 (final),40121 (final),release run: every database identical to r14's but the global-route one (same DEF and guides; see r16); SIGNOFF PASS for eeu (30 checks); own checks 18 of 18 pass; B steps 30 checks passed each with record failed (no row in runs/signoff.csv)
b02,aa48d15 on r15,revision B steps 1 and 2 to GDS and full sign-off,8.51,+0.075 (signoff step 2),0.00,+0.062 (signoff fast),0,0 markers both steps; router checker pass,same as r15,same as r15,held wiring copies the router's patches; SIGNOFF PASS for eeu_b-step1 and eeu_b-step2 with --record (30 checks each); 14 and 25 spare cells; 0 router violations; base-layer XOR clean; the 6 Metal2 spacing faults of b01 gone
r16,1524844,make release from a clean checkout: GDS of A and both B steps and signoff --release of all three,8.51,+0.202 (signoff),0.00,+0.062 (signoff fast),0,0 markers (main rules; release leaves out the extra rules),833013 (final),40121 (final),release 1.0.1 run: SIGNOFF PASS with --release for eeu and eeu_b-step1/step2 (31 checks each; scan_lockup_removed planted and caught; B mutants 27/30 and control 20/20 and coverage 100% from own bench); own checks pass; 21 of 21 steps in 2 h 18 min; databases identical to r15 but 5_1_grt (equal to r14); memory peak 31.3 GB at 3 threads a run
r17,c92050b,make release from a clean checkout: GDS of A and both B steps and signoff --release of all three,8.51,+0.202 (signoff),0.00,+0.062 (signoff fast),0,0 markers (main rules; release leaves out the extra rules),833013 (final),40121 (final),release 1.0.2 run: SIGNOFF PASS with --release for eeu and eeu_b-step1/step2 (31 checks each; faults 7 of 7); bench runs at 7.5 to 8.51 ns; mutants 27/30 and control 20/20 each; own checks 20 pass and 2 open (clock skew 0.611 ns at the slow corner's parasitics on A and B; listed miss); 22 steps in 2 h 22 min; all 16 databases equal r16's by layout and by database; memory peak 29.1 GB
g01,b261c11,eeu_g125 to global route (released flow; grade design and constraints),8.0,+0.035 (path classes; grt parasitics; func),0.00,+0.051 (flow fast),0,not run,836135 (grt),40229 (grt),first look at 8.0 ns: position to address +0.255; SRAM read +0.419; trap +1.187; pixel input to position +0.035; no class needs an RTL change; clock taps from revision A's extraction spread 0.40 ns
g02,b261c11,eeu_g125 to GDS and full sign-off (--record),8.0,+0.333 (signoff),0.00,+0.058 (signoff fast),0,0 markers (main and extra rules),845236 (final),40738 (final),taps balanced on revision A's extraction offsets; skew 0.496 ns and insertion 2.968 ns at slow; SIGNOFF FAIL on clock slew 181 ps at two input registers (gate share spread 1.1 mm); row not kept in signoff.csv
g03,a39bc29,eeu_g125 from the tree stage to GDS and full sign-off (--record),8.0,+0.270 (signoff),0.00,+0.072 (signoff fast),0,0 markers (main and extra rules),845177 (final),40754 (final),clock gates cloned by halves; skew 0.544 ns and insertion 2.905 ns at slow; clock-pin slew 100 ps at typ; own checks pass; pins equal revision A's; SIGNOFF PASS with --record (30 checks)
g04,0ee0ef8 (tap offsets rewritten from g03; not committed),eeu_g125 trial from the tree stage to GDS (no sign-off run),8.0,+0.228 (path classes; extraction scaled as sign-off),0.00,not measured by sta (mean hold slack at SRAM A_DIN +0.339 fast),0,0 router violations,not measured,not measured,tap offsets from the grade's own g03 extraction: skew 0.534 ns and insertion 2.885 ns at slow; tap means 2.683 to 2.828 ns; setup 42 ps worse than g03; hold cells 68443 um2; not kept
r18,0ee0ef8,make release from a clean checkout: GDS of A and the grade side by side and both B steps; signoff --release of all four,8.51 (A and B) / 8.0 (grade),+0.202 A / +0.075 B step 2 / +0.270 grade (signoff),0.00,+0.062 A and B / +0.072 grade (signoff fast),0,0 markers (main rules; release leaves out the extra rules),833013 A / 845177 grade (final),40121 A / 40754 grade (final),release 1.1 run: SIGNOFF PASS with --release for eeu and eeu_b-step1/step2 and eeu_g125 (31 checks each); grade faults 5 of 5; mutants 27/30 and control 20/20 each; own checks 31 pass and 3 open (A and B skew 0.611 ns; listed miss); mutant proofs 11 of 11; 34 steps in 3 h 49 min; all 16 A and B databases equal r17's; grade final database equals g03's; memory peak 30.0 GB
r19 first,314da32,GDS of A and the grade side by side; the grade's sign-off stopped after its timing checks,8.51 (A) / 8.0 (grade),-1.025 grade (signoff; 32 endpoints),not recorded,not recorded,0,not run,not recorded,not recorded,first layouts of the mended RTL: A's outline 3212.64 x 1924.02 um and skew 0.650 ns; grade setup missed on 1 mm nets that extract at 0.25 fF/um; not kept
r19,2881f0c,GDS of A (from the floorplan) and the grade (from global route) side by side; both B steps; signoff --record of all four,8.51 (A and B) / 8.0 (grade),+0.911 A / +0.763 B step 2 / +0.364 grade (signoff),0.00,+0.063 A / +0.065 B step 2 / +0.040 grade (signoff fast),0,0 markers (main and extra rules),855960 A / 862230 grade (final),41139 A / 41387 grade (final),mended RTL (314da32); A keeps its outline and takes the grade's tap balance; global route at 0.24 fF/um on Metal4 and Metal5; SIGNOFF PASS with --record for eeu and eeu_b-step1/step2 and eeu_g125 (30 checks each); skew 0.548 ns A / 0.517 ns grade; B spares 15 and 25; utilization 0.5061 and 0.5059 listed; own checks pass or open; mutant proofs 11 of 11; memory peak 38.5 GB
