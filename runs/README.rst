Runs
====

Every run that decided something has a record beside this page. Figures are
from the reports named in each record. Timing at placement is at the SS corner
(0.63 V, 100 C) with ideal clocks, 5% OCV (10% on the typical-only register-file
views) and the specification's uncertainties, so it is an estimate. Timing after
the clock tree and at global route uses estimated parasitics and is an estimate
too. Each stage ran at the thread count named in its run's row, since OpenROAD
repeats exactly only at a fixed count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (global route estimate)
     - DRC
     - Cell area (um2)
   * - ``port-s8``
     - ``smc_port``, STREAMS 8
     - placement
     - -58.1
     - -27,248
     - not run
     - not run
     - not run
     - 1,522.0
   * - ``port-s12``
     - ``smc_port``, STREAMS 12
     - placement
     - -80.3
     - -60,438
     - not run
     - not run
     - not run
     - 1,852.7
   * - ``port-s12-load``
     - ``smc_port``, STREAMS 12, registered load decode
     - placement
     - +1.1
     - 0
     - not run
     - 0
     - not run
     - 1,850.2
   * - ``top-s8``
     - ``smc_top``, STREAMS 8 views
     - placement
     - -14.2
     - -527.0
     - not run
     - not run
     - not run
     - 5,099.5
   * - ``top-s12``
     - ``smc_top``, views of ``port-s12-load``
     - placement
     - +0.9
     - 0
     - not run
     - 3,468
     - not run
     - 5,015.4
   * - ``port-r1``
     - ``smc_port``, 8 threads to global route, 10 for detailed route
     - GDS, whole ``signoff run``
     - -30.3 (SS, extracted)
     - -458 (41 endpoints)
     - +14.3 func SS, +1.5 func FF, -31.7 shift SS; 1,820 hold buffers (5.91%)
     - 0
     - 2 shorts, 1 spacing (router); KLayout DRC pass
     - 2,261.3
   * - ``top-r1``
     - ``smc_top``, 6 threads, partition views from ``port-r1``'s global route
     - clock tree, repair stopped (RSZ-0060)
     - -342.8 (estimate)
     - not recorded
     - -194.4 (estimate, before repair); repair stopped at 10,875 hold buffers
     - not run
     - not run
     - 5,578.4 at placement

   * - ``port-r3``
     - ``smc_port``, 8 threads (flow of 0fa6fa5 less its later fixes)
     - GDS, layout sign-off checks
     - -28.4 (SS, extracted)
     - -1,648 (257 endpoints)
     - -5.7 shift SS
     - 0
     - routing markers from dropped patches (7,479 ``Min_Area`` on M2)
     - not recorded
   * - ``port-r4``
     - ``smc_port``, RTL of 0f04655, 6 threads
     - GDS
     - -33.1 (SS, extracted, one endpoint)
     - -33.1
     - +4.8 func after repair (estimate)
     - 0
     - 2 router markers after five rounds
     - not recorded
   * - ``port-r5``
     - ``smc_port``, RTL and flow of ec515e6, 6 threads
     - GDS, whole ``signoff run``
     - -23.5 (SS, extracted)
     - -37.3 (2 endpoints)
     - +15.5 func SS, +3.4 func FF, -7.0 shift SS; 1,885 hold buffers (6.17%)
     - 0
     - 1 spacing (router); KLayout DRC pass
     - 2,213.7
   * - ``top-r2``
     - ``smc_top``, RTL of 1c4fa17, 8 threads
     - global route
     - -124.2 after repair (estimate)
     - not recorded
     - +5.0 after repair at SS and FF (estimate); 5,525 hold buffers (6.28%)
     - see *From placement to layout*
     - not run
     - 6,011.2 after repair
   * - ``port-r6``
     - ``smc_port``, flow of 99727ce from scan stitching, 6 threads
     - GDS, sign-off stopped after LVS
     - -38.0 (SS, estimate in the ECO stage)
     - not recorded
     - +1.9 func (estimate); 1,985 shift-mode hold buffers
     - 0 at 18% held back (1 at 25%)
     - 45 router markers in the north-west corner; LVS 10 shorts
     - not recorded
   * - ``port-r7``
     - ``smc_port``, ``port-r6`` from global route, 25% held back, 4 threads
     - GDS
     - -38.9 (SS, estimate in the ECO stage)
     - not recorded
     - +7.7 func (estimate)
     - 1
     - 9 router markers, 4 of them shorts
     - not recorded
   * - ``port-r8``
     - ``smc_port``, flow of c74cb39 from scan stitching, 6 threads
     - GDS, whole ``signoff run``
     - -31.9 (SS, extracted)
     - -61.7 (2 endpoints)
     - +15.9 func SS, +3.5 func FF, -10.7 shift SS (15 endpoints); 1,887 hold buffers (6.18%)
     - 0
     - 0 router markers; KLayout DRC pass
     - 2,218.6
   * - ``top-r3``
     - ``smc_top``, RTL of 1c4fa17, flow of 0b559ad, ``port-r6``'s views, 8 threads
     - global route; its hold repair there had not ended after an hour and the run was given up
     - -157.1 after repair, -328.2 at global route (estimates)
     - not recorded
     - +5.0 after repair (estimate); 4,689 + 855 hold buffers
     - 169 after ten rounds
     - not run
     - not recorded
   * - ``top-r4``
     - ``smc_top``, RTL of 1c4fa17, flow of 0387633 (gate tree), ``port-r8``'s views, 8 threads
     - GDS from the routed layout with the ECO's threshold swap (its hold repair stopped at the placement check); ``signoff run``, drc and routing alone
     - -168.6 (SS, extracted, sign-off)
     - -14,960 (412 endpoints, sign-off)
     - -81.9 func SS, -157.5 func FF, -142.0 shift FF (sign-off); 3,996 + 76 hold buffers (4.38%)
     - 123 after ten rounds
     - 17 router markers; KLayout DRC pass (234 of 1,170 windows); LVS pass
     - 6,769.9
   * - ``port-r9``
     - ``smc_port``, ``port-r8``'s routed layout, ECO with a shift-mode hold pass (trial, not in the flow), 6 threads
     - GDS, whole ``signoff run``
     - -54.3 (SS, extracted)
     - -951.9 (43 endpoints)
     - +17.4 func SS, +6.5 func FF, -9.4 shift SS (1 endpoint); 49 more hold buffers
     - 0
     - 0 router markers; KLayout DRC pass
     - 2,222.2
   * - ``top-r5``
     - ``smc_top``, ``top-r4``'s placement, flow of 098cfad, ``port-r8``'s views, 6 threads
     - global route
     - -399.8 at global route, -272.9 after its repair (estimates)
     - not recorded
     - -138.0 at global route (estimate); 3,435 + 25 hold buffers
     - 118 after ten rounds
     - not run
     - not recorded
   * - ``top-r4e``
     - ``smc_top``, ``top-r4``'s routed layout through the ECO stage of commit 5d40052, 8 threads
     - GDS, whole ``signoff run``
     - -167.5 (SS, extracted, sign-off)
     - -14,710 (408 endpoints, sign-off)
     - -26.1 func SS, -100.3 func FF, -93.1 shift FF (sign-off); 11,442 hold buffers (11.42%)
     - 123 after ten rounds (global route of ``top-r4``)
     - 336 router markers after the ECO's five rounds (156 shorts); LVS 30 shorts
     - 6,904.2
   * - ``port-r10``
     - ``smc_port``, RTL of f9ad19f, flow of 0227e44, constraints of d60db9a, 8 threads
     - GDS, ``signoff run`` stopped after 24 checks (outline moved, ``scan_en`` slew)
     - -38.3 (SS, extracted, sign-off)
     - -414 (67 endpoints)
     - +7.0 func SS, +0.1 func FF (own check), -20.4 shift SS (sign-off, 37 endpoints); 1,838 hold buffers (5.96%)
     - 0
     - 0 router markers; drc not run
     - 2,252.8
   * - ``port-r11``
     - ``smc_port``, flow of 4359cf0 from the floorplan (frozen outline), ECO of 67072c0, 8 threads
     - GDS, whole ``signoff run``
     - -27.4 (SS, extracted, sign-off)
     - -30.4 (5 endpoints)
     - +7.8 func SS, +0.9 func FF (own check), -20.7 shift SS (sign-off, 58 endpoints); 1,807 hold buffers (5.81%)
     - 0
     - 0 router markers after the ECO; sign-off drc pass
     - 2,252.6
   * - ``top-r6``
     - ``smc_top``, RTL of f9ad19f, flow of 67072c0, ``port-r11``'s views, 8 threads
     - repair after the tree; stopped for an RTL fix
     - -134.3 after repair (estimate)
     - not recorded
     - +3.9 after repair (estimate); 4,554 + 82 hold buffers
     - not run
     - not run
     - not recorded
   * - ``top-r7``
     - ``smc_top``, RTL of e0a0b7b, flow of 67072c0 with the ECO stage of 4af86b6, ``port-r11``'s views, 8 threads
     - GDS, whole sign-off run, own checks and scan simulation
     - -4.8 at placement, -126.7 at global route after its repair (estimates); -129.2 routed, -114.5 after the ECO's threshold swaps (extracted); -112.3 in sign-off (SS)
     - -37,020 at global route (estimate); -29,050 in sign-off (SS, 507 endpoints)
     - -75.9 at global route (estimate), -77.8 routed, -61.8 at FF in sign-off; 7,370 hold buffers (7.50% of 7,163.9 um2) final, 2,013 of them from the ECO
     - 592 after ten rounds (M6 246, M7 248)
     - 107 markers after the detailed route and 87 after the ECO's, 86 of them over the fourth register file; sign-off: 16 DRC markers and 23 LVS shorts there
     - 7,015.1 at global route, 7,163.9 final
   * - ``top-r8``
     - ``smc_top``, ``top-r7`` with the fourth register file of the south band in MY (commit 92f5909), ECO with the slew repair of a11c6d8, 8 threads
     - GDS; sign-off's slack, electrical, clocks, sdc, lvs and drc, own checks and scan simulation
     - -0.4 at placement, -87.0 after repair, -114.1 at global route after its repair (estimates); -123.8 routed (extracted); -128.1 in sign-off (SS)
     - -34,394 at global route (estimate); -29,650 in sign-off (SS, 459 endpoints)
     - -35.4 at global route (estimate), -53.8 routed; sign-off -4.0 at SS, met at FF (functional), -14.9 at SS in shift; 6,991 hold buffers (7.24% of 7,035.3 um2) final, 2,006 of them from the ECO
     - 358 (M6 147, M7 203)
     - 9 markers after the detailed route and 3 after the ECO's; sign-off: no DRC marker in the judged rules, LVS 1 short
     - 6,888.9 at global route, 7,035.3 final
   * - ``port-r12``
     - ``smc_port``, ``port-r11`` with the flop views of commit 882fcac from the floorplan, 8 threads
     - GDS, whole ``signoff run``
     - -29.2 (SS, extracted, sign-off)
     - -30.8 (2 endpoints)
     - +20.6 func SS, +2.6 func FF (own check), -3.3 shift SS (sign-off, 6 endpoints), met at FF; 1,956 hold buffers (6.31%)
     - 0
     - 0 router markers; sign-off drc pass
     - 2,266.7
   * - ``port-r13``
     - ``smc_port``, RTL of commit 0bc414b (``mc_rst_n`` into the core side through its own reset synchronizer), flow of ``port-r12``, from synthesis, 8 threads
     - GDS, whole ``signoff run``, own checks and scan simulation
     - +0.3 (SS, extracted, own check); met in sign-off
     - 0
     - +17.3 func SS, +3.1 func FF (own check), -1.8 shift SS (sign-off, 3 endpoints), -5.0 shift FF (19); 2,025 hold buffers (6.44% of 2,300.4 um2)
     - 0
     - 0 router markers; sign-off drc pass
     - 2,300.4
   * - ``port-r13e``
     - ``smc_port``, ``port-r13``'s routed database through the shift-mode hold ECO (commit fb6fad3), 4 threads
     - GDS and views; whole ``signoff run --record``: SIGNOFF PASS; own level timing and hold-buffer checks
     - +0.2 (SS, sign-off)
     - 0
     - +17.5 func SS, +11.4 func TT, +3.6 func FF, +14.3 shift SS, +10.4 shift TT, +3.5 shift FF (sign-off); 2,062 hold buffers (6.55% of 2,303.1 um2)
     - not recorded (incremental global route)
     - 2 router markers on a clock net's non-default spacing; sign-off routing, drc and lvs pass
     - 2,303.1
   * - ``top-r9``
     - ``smc_top``, ``top-r8``'s placement with the register trees rebuilt (commit 9c9fa8e), 8 threads
     - detailed route, stopped by hand in its second round (5,502 violations at 80%) to free the machine for ``top-r10``
     - -38.3 after repair, -160.2 at global route after its repair (estimates)
     - -17,587 at global route (estimate, 506 endpoints)
     - -57.1 at global route (estimate); 4,346 hold buffers (4.62% of 6,864.5 um2)
     - 338
     - 11,690 router violations after the first round
     - 6,864.5 at global route
   * - ``top-r10``
     - ``smc_top``, flow and constraints of cb4eab9 (flop views, 320 ps slew limit on the design), ``port-r12``'s views, 8 threads to global route, 14 threads from the detailed route on
     - GDS, whole ``signoff run``, own checks and scan simulation
     - -34.4 after repair, -187.2 at global route after its repair (estimates); -168.6 routed, -150.9 after the ECO's swaps (extracted route); -153.9 in sign-off (SS)
     - -19,987 at global route (estimate, 615 endpoints); -21,820 in sign-off (SS, 499 endpoints)
     - -64.3 at global route (estimate), -81.3 routed; sign-off -21.8 at SS and -61.6 at FF (functional), -13.1 at SS and -48.2 at FF in shift; 7,432 hold buffers (7.50% of 7,224.1 um2) final, 1,638 of them from the ECO
     - 405 (M6 184, M7 173)
     - 7 markers after the detailed route and none after the ECO's; sign-off routing, DRC and LVS pass
     - 7,104.0 at global route, 7,224.1 final
   * - ``top-r11`` trials
     - ``smc_top``, ``top-r10``'s floorplan with the read return's output registers held in the south band; then the ``scan_mode`` port buffer and the top's slew limit ahead of the first repair, 8 threads
     - placement (regions: stopped with GPL-0304; held registers: rejected); repair for the second
     - -287.9 at placement with the registers held (``top-r10``: -0.9); -32.9 after repair for the second (``top-r10``: -34.1)
     - -141,022 at placement with the registers held (``top-r10``: -3.8)
     - +4.7 functional and +9.5 in shift after the repair stage (estimates)
     - not run
     - not run
     - not recorded
   * - ``top-r12``
     - ``smc_top``, the mended RTL of commit cd6feaf, ``port-r13``'s views, flow and constraints of 66eed52, 8 threads to global route, 14 threads from the detailed route on
     - GDS; own database checks; sign-off without drc, lvs and the function checks: FAIL on routing and clock slew
     - -90.2 at placement, -101.3 after repair, -185.5 at global route after its repair (estimates); -186.0 routed, -175.4 in the final stage (extracted)
     - -20,200 at placement (estimate)
     - -32.8 at global route (estimate), -43.8 routed, +24.4 at SS in the final stage (functional); 7,301 hold buffers (7.07% of 7,522.9 um2) final, 1,716 of them from the ECO
     - 769 (M6 376, M4 170)
     - 240 markers after the detailed route, 227 after the ECO's (146 on M6)
     - 7,522.9 final
   * - ``top-r13``
     - ``smc_top``, RTL of commit ed26183, a return macro at each end of the centre, 8 threads; the same RTL on ``top-r12``'s floorplan at 6 threads
     - global route (stopped in its repair); placement for the second
     - -358.1 at placement, -293.5 after repair, -741.2 at global route after its repair; -438.2 at placement for the second (estimates)
     - -148,400 at placement; -186,100 for the second (estimates)
     - +3.9 functional and +9.8 in shift after the repair stage (estimates)
     - 421 (M6 176, M4 82)
     - not run
     - not recorded
   * - scheduler region trials
     - ``smc_top``, ``top-r13``'s netlist and floorplan with the scheduler in a region at the centre of the south band, four arrangements, 8 threads
     - placement
     - -7.8, -1.8, -15.4 and -0.5 at placement (estimates; ``top-r13``: -358.1)
     - -62.4, -27.9, -684.5 and -0.5 at placement (estimates)
     - not run
     - 8,494, 6,252, 7,933 and 4,596 at placement (``flow/report.tcl``; ``top-r13``: 915)
     - not run
     - 6,088.1, 6,032.3, 6,085.8 and 6,025.7 at placement
   * - ``top-r14a``, ``top-r14b``
     - ``smc_top``, the rebuilt pick loop (RTL of commits 955cb1d and 04a431a), scheduler placed free, 8 threads
     - placement
     - -72.5 and -70.9 at placement (estimates)
     - -926.6 and -70.9 at placement (estimates)
     - not run
     - not run
     - not run
     - 6,177.2 for the first at placement
   * - ``top-r14c``
     - ``smc_top``, RTL of 04a431a, scheduler region centred on the die, 8 threads
     - global route (stopped)
     - +0.4 at placement, -23.0 after repair (estimates)
     - 0 at placement
     - +3.6 functional and +9.7 in shift after the repair stage (estimates)
     - 6,452 (M2 2,709, M6 1,970, M4 1,515)
     - not run
     - not recorded
   * - ``top-r14``
     - ``smc_top``, RTL of 04a431a, scheduler region in the south-east corner, ``port-r13e``'s views, flow and constraints of 37a92ff, 10 threads (7 for the region trial that chose the corner)
     - GDS; sign-off without drc and the function checks
     - +1.4 at placement, -10.4 after repair, -3.6 at global route after its repair (estimates); -49.1 routed, -35.4 in the final stage (extracted)
     - 0 at placement; -50.1 in the final stage
     - -82.8 at global route (estimate), -100.5 routed, +27.4 at SS in the final stage (functional); sign-off: functional -31.9 at FF (8 endpoints), shift +5.0 at FF; 6,710 hold buffers (7.00% of 6,992.2 um2) final, 4,466 of them from the two ECOs
     - 461 (M6 259, M7 187)
     - 9 markers after the detailed route, 18 after the functional ECO's, 3 after the shift-mode ECO's; sign-off's routing check passes
     - 5,887.7 at placement, 6,992.2 final
   * - ``top-r14e``, first run
     - ``smc_top``, ``top-r14`` with the clock ECO stage (commit 60a5d8e), 10 threads
     - clock ECO (stopped its incremental route on DRT-1231, then routed every signal net)
     - -35.4 before the stage (extracted)
     - not measured
     - -36.6 after the clock edits, +5.0 after its repair, estimates with the rewired clock nets unextracted; 389 hold buffers added
     - not recorded
     - 232 markers
     - not measured
   * - ``top-r14e``, second run
     - ``smc_top``, ``top-r14`` with the clock ECO stage of commit c0f7b8b (slow leaves chosen at FF), 10 threads
     - clock ECO (route stopped on DRT-1231, that net routed again)
     - -35.4 before the stage (extracted)
     - not measured
     - -36.6 after the clock edits, +5.0 after its repair, estimates with the rewired clock nets unextracted; 395 hold buffers added
     - not recorded
     - 183 markers after the incremental route and again after the reroute of the markers' nets
     - not measured
   * - ``port-r15``
     - ``smc_port``, RTL of 04a431a, flow of bf3b84b, 8 threads from synthesis
     - GDS, whole ``signoff run --record`` (SIGNOFF PASS)
     - +1.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - not recorded
     - sign-off's drc passes
     - 2,272.7 (sign-off)
   * - ``port-r16``
     - ``smc_port``, RTL of 04a431a, flow of 228f3f5 (the partition's path unchanged), 8 threads from synthesis
     - GDS, whole ``signoff run --record`` (SIGNOFF PASS, 28 items)
     - +0.2 (sign-off, and the final stage)
     - 0
     - +3.5 (sign-off); +17.5 functional at SS in the final stage
     - 0
     - 2 markers after the shift-mode ECO's route; sign-off's drc and routing pass
     - 2,272.4 (sign-off)
   * - ``top-r15``
     - ``smc_top``, RTL of 04a431a, clock flow of 32e43ff, ``port-r15``'s views, 10 threads to the functional ECO, 14 after
     - shift-mode ECO's route (build lost with the machine before the final stage)
     - +0.4 at placement, -13.1 after repair, -55.5 at global route after its repair (estimates); -65.9 routed, -37.9 after the functional ECO (extracted)
     - 0 at placement
     - +3.6 functional and +10.0 in shift after the repair stage, -39.8 at global route (estimates), -53.7 routed; shift -2.6 routed before the shift-mode ECO; 6,817 hold buffers (7.08% of 7,019.2 um2) before it
     - 286 (M7 164, M6 106, M4 9)
     - 6 markers after the detailed route, 11 after each ECO's
     - 7,019.2 before the shift-mode ECO

   * - ``top-r16``
     - ``smc_top``, RTL of 04a431a, flow of cf4c6ba (leaves of 10 sinks within 20 um, DFI delay groups of 8), ``port-r16``'s views, 11 threads from the floorplan on
     - GDS; sign-off in three parts (without drc; drc; gatesim)
     - +1.4 at placement, -14.7 after repair, -22.9 at global route after its repair (estimates); -60.0 routed, -58.3 in the final stage (extracted); sign-off -28.2 (core inputs), core-port output -58.3
     - 0 at placement
     - +3.8 functional and +9.6 in shift after the repair stage, -42.3 at global route (estimates), -46.1 routed, +35.0 at SS in the final stage; sign-off met in both modes at every corner; 5,890 hold buffers (6.12% of 7,020.8 um2) final
     - 547 (M6 309, M7 222, M4 9, M2 7)
     - 6 markers after the detailed route, 622 after the functional ECO's, 1,705 after the shift-mode ECO's (1,572 beside ``dfi_rddata[128]`` to ``[191]``); LVS finds 34 shorts, sign-off's drc 35 markers in 6 rules there
     - 7,020.8 final

Records:

* *Placement of both levels*: both levels through placement, and the fix of
  the descriptor load path.
* *Verification figures*: testbench, latency, mutants and model-check figures.
* *Own checks on bad inputs*: each of the project's own checks failing on a bad
  input.
* *From placement to layout*: clock trees, scan stitching, routing, the
  partition's eight passes to its whole sign-off and the shift-mode ECO trial
  of the ninth, the top's passes with the placement arrangements tried in the
  third, the clock trees of the fourth and fifth, the hold ECO on the routed
  layout, the top's first sign-off run, the top's static IR drop, the
  hold ECO run to the end (``top-r4e``) with its sign-off run, the changes
  that those sign-off runs called for, the partition's tenth and eleventh
  passes, the top's sixth and seventh with the seventh's sign-off run, the
  eighth with its ECO and parts of its sign-off, the ninth, with the
  register trees rebuilt, to global route, the clock gates in the flow's
  shift-mode timing with the partition's twelfth pass, the top's tenth with its
  whole sign-off run, the trials of holding the read return's registers
  in the south band, the partition's thirteenth and the top's twelfth
  passes on the mended RTL, the top's thirteenth, the scheduler region
  trials of the fourteenth, the partition's shift-mode hold ECO, the top's
  fifteenth pass to its shift-mode ECO, the partition's fifteenth and
  sixteenth passes, and the top's sixteenth pass with its sign-off run.
* ``signoff.csv``: the main figures of the whole sign-off runs of the
  partition (``port-r16``) and the top (``top-r10``), written by ``signoff run
  --record``, which later runs are held to.

Pictures of the placed designs are in ``pictures/`` (grey cells, blue macros
and partitions, red signal pins, pink keep-out and placement blockages), drawn
by ``flow/picture.py``.
