# Sumas-SMC

Sumas-SMC is a stream memory controller for one LPDDR5X-7500 x32 channel, built in
ASAP7 at 937.5 MHz. Eight DSP cores push stream descriptors and write data into it,
each on its own clock, and it turns them into 64-byte bursts on a DFI 5.1 interface
and returns read data to each core as an AXI4-Stream. The top level `smc_top` holds
the scheduler, the command and timing generator, the write staging and read return
buffers and the AXI4-Lite registers, around eight copies of the hardened partition
`smc_port`.

![Routed partition, port-r11](runs/pictures/smc_port_r11_route.png)

**Status: not signed off.** The partition `smc_port` is routed to GDS (run
`port-r12`, with the partition RTL of commit f9ad19f, which later commits
leave unchanged). Its whole `signoff run` passes every
check but slack, which stays open on the rows of `signoff/pending`: setup
-29.2 ps on 2 endpoints (a descriptor input into the table's ready flop) and
shift-mode hold -3.3 ps at SS on 6 endpoints (the same input into the load
select registers). The flow now times the registers behind clock gates in
shift mode as sign-off does (commit 882fcac), which took that hold miss from
-20.7 ps on 58 endpoints (`port-r11`) to -3.3 ps.
The top `smc_top` is routed to GDS as `top-r7` (RTL of commit e0a0b7b,
`port-r11`'s views, the ECO stage of commit 4af86b6). Its whole sign-off
run (2 h 46 min) passes 19 checks and is open on slack, slew,
clocks, routing, DRC, LVS, sdc, power, ir and levels. It ended FAIL on one
item, a pending row for output hold under which nothing failed any more;
that row is removed, and a run of the slack check alone with the new rows
reads open. Against the last top
run through sign-off (`top-r4e`), setup improved from -167.5 to -112.3 ps,
hold at FF from -100.3 to -61.8 ps, the mc_clk insertion from the top pin
from 828.3 to 515.3 ps and its skew over both levels from 407.0 to
155.6 ps, and the hold buffers fell from 11.42% to 7.50% of the cell area,
under the limit. Its ECO's route left 87 markers, 86 of them over the
fourth register file of the south band, where the LVS shorts and DRC
markers lie too. A floorplan
that mirrors that register file (`top-r8`, commit 92f5909) took the global
route's overflow from 592 to 358, and its layout has 3 route markers after
the ECO, 1 LVS short and no DRC marker in sign-off's judged rules. Parts of
its sign-off ran (slack, electrical, clocks, sdc, lvs, drc): functional hold is met at FF and misses by 4.0 ps at SS, and shift
hold by 14.9 ps, on DFI read data inputs; setup reads -128.1 ps in the
pick loop. The top's register trees are now rebuilt above their leaves by
the project's own script (commit 9c9fa8e, `top-r9`): at global route that
halved TNS and took the slew misses from 48 to 5. `top-r9`'s detailed
route was stopped in its second round to free the machine for `top-r10`,
which adds the flop views, a 320 ps slew limit on the whole top that now
covers the partitions' pins (commit cb4eab9), and `port-r12`'s views. At
global route `top-r10` reads setup -187.2 ps (TNS -19,987 ps), overflow 405
and 5.95% hold buffers, and of the 100 partition pins that were over
320 ps only the eight `scan_mode` pins remain, a net held constant in both
modes that the resizer does not repair. Its detailed route was in its
fourth round at this commit (1,896 violations after the third). The table below still gives `top-r7`,
the last top run through a whole sign-off. `signoff`'s power and IR checks cannot run at
the top (a `tool:` row), so the own IR check stands in. RTL freeze is declared at commit
1c4fa17, with the later changes and their reasons in *Sumas-SMC plan*,
section RTL freeze.

## Targets and results

Partition figures come from `port-r12`: the RTL of commit f9ad19f and the
flow of commit 882fcac, at 8 threads (`signoff run` in build/signoff/smc_port,
recorded in `runs/signoff.csv`, and the own checks), with extracted
parasitics. Top
figures come from `top-r7`: the RTL of commit e0a0b7b and `port-r11`'s views,
the flow of commit 67072c0 to routing and the ECO stage of commit 4af86b6, at
8 threads (see *From placement to layout*). Timing, DRC, LVS and the other
layout figures come from its whole `signoff run --record` at commit 92f5909
(build/signoff/smc_top); insertion, skew, IR drop, cell and area figures come
from `make own-checks` on the same database. The top's bench,
mutant and coverage figures come from the same run, on the RTL of commit
e0a0b7b with the bench of commit e293f46. The partition's come from `signoff
run --only lock,design,bench,mutants,coverage` with the bench of commit
e293f46 on the RTL of f9ad19f, which later commits leave unchanged.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | -29.2 ps, 2 endpoints (`desc_data[89]` into the descriptor table's ready flop) | -112.3 ps, 507 endpoints (the scheduler's pick loop, `u_scheduler.full[2]` into `open_row[10][2]`); core-port outputs -48.6 ps (`core5_wr_tready`); flat -183.9 ps (`core5_desc_data[86]` into the partition's descriptor table) |
| Hold at SS and FF | met | functional +20.6 ps (SS), +2.6 ps (FF); shift -3.3 ps (SS, sign-off), 6 endpoints, and -0.5 ps (TT, 1), +2.3 ps (FF) | functional met at SS, -15.0 ps at TT (44 endpoints), -61.8 ps at FF (489); shift -1.8 ps (SS, 1 endpoint), -34.5 ps (FF, 321); flat -77.3 ps at FF (functional) and -100.2 ps at SS (shift) |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 96.34% (bench), 90.9% estimated with every owed refresh paid |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.5% in the outline of the freeze (58.86% final) | 50.0% (51.83% final) |
| Cells (estimate 20,000 / 18,000 own) | | 15,482 final at STREAMS 12 | 52,207 own, final (2,033 of them added by the ECO) |
| SLVT share | at most 35% | 2.58% | 8.41% final (938 cells swapped by the ECO) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 326.3 ps, mc_clk 220.3 ps inside (SS) | flat, final, at SS: mc_clk 515.3 ps, cfg_clk 414.9 ps, core_clk of the south-row partitions 398.1 to 405.4 ps counted from the top's pin (north row 347.1 to 349.8 ps) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 57.4 ps at SS, 40.0 at TT, 30.7 at FF | mc_clk 155.6 ps at SS and 150.8 ps at FF over both levels (flat, final); 146.9 ps at TT (the level's own clock check) |
| Hold buffers | under 8% of cell area | 1,956 buffers, 6.31% | 7,370 buffers, 7.50% final (2,013 of them from the ECO's hold repair, stopped at its area limit) |
| Routing | no violation | none; 0 global-route overflow | sign-off's routing check is open on the ECO route's 87 markers and 33 shorts, all but one marker over the fourth register file of the south band; 592 global-route overflow; 35 pins over the 320 ps slew limit at SS in sign-off (worst a gate input, 687.9 ps) |
| DRC, LVS | clean | pass, pass | open: 16 markers in 3 rules that stock blocks do not break (M5.S.2, M6.S.2, V5.S.1-2-3), over the same register file (sign-off's deck on 234 of the die's 1,170 windows); LVS 23 shorts at the same place |
| Static IR drop | 1% / 2% | 0.85% on VSS, 0.76% on VDD (sign-off) | 8.40% on VDD, 8.09% on VSS (own check standing in for sign-off's, which cannot run at the top), at the partitions' terminals, where the solver lumps each partition's current; 2.79% at the register files, 1.37% at the top's cells |
| Scan shift simulation | every chain | 4 of 4 chains pass | 36 of 36 chains pass on the final netlist |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.8% |
| Mutants caught | 85% all, 70% control | 86.7%, 75% | 86.7%, 90% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- `make signoff` has not run through both levels in one invocation. Its
  parts have run: the partition's flow and whole sign-off (`port-r12`), for
  the top the flow to GDS, the whole `signoff run`, `make own-checks` and
  `make scan-sim-top` on `top-r7`, and on `top-r8` the flow to GDS, the
  own checks, the scan simulation and sign-off's slack, electrical,
  clocks, sdc, lvs and drc.
- Routing: `top-r7`'s ECO route left 87 markers, 86 of them over the
  fourth register file of the south band, whose pins faced west into a
  narrow, crowded gap; they were the LVS shorts (23) and DRC markers (16) of
  its sign-off run. `top-r8` mirrors that register file: 3 markers after its
  ECO, one of them the single LVS short left (`_01635_` to `net20900`, M2),
  and sign-off's DRC finds no marker in the rules it judges.
- Hold: `top-r7` missed by 61.8 ps at FF in the functional mode and by
  34.5 ps in shift, captured through one branch of the top register tree
  whose net reached 16 leaves up to 85 um away, six register-file clock
  buffers, a DFI balance buffer and a dummy load. `top-r8`'s sign-off parts
  read -4.0 ps at SS (met at FF) and -14.9 ps at SS in shift, the worst on
  DFI read data inputs (`dfi_rddata[154]` and others) into the read capture
  registers, which are clocked late among the DFI port registers, and
  which the flow's shift-mode timing did not see until commit 882fcac.
  `top-r10`'s shift-mode stage repairs them (468 endpoints, 775 buffers);
  its hold at global route (-64.3 ps, 893 endpoints, estimate) is still to
  be repaired by its ECO, which repairs functional hold only.
- Setup: `top-r7` -112.3 ps and `top-r8` -128.1 ps in the scheduler's pick
  loop, which the specification fixes to one `mc_clk` cycle; core-port
  outputs -48.6 ps (`top-r7`, `core5_wr_tready`) and -60.9 ps (`top-r8`,
  `core7_rd_tdata[46]`); flat timing -183.9 ps (`top-r7`) and -161.1 ps
  (`top-r8`) from `core5_desc_data` into port 5's descriptor table,
  where the partition itself misses by 29.2 ps; the top's input buffer
  there drove 37 fF over the north row, which the new slew limit repairs.
  At global route `top-r10` reads -63.5 ps into the open rows (`top-r8`
  -92.6 ps), and its worst path is the enable of port 0's output data
  register in the read return (-187.2 ps), which placement pulled towards
  port 0's pins in the north row.
- Clocks: `mc_clk` skew over both levels was 155.6 ps at SS in `top-r7` and
  209.7 ps in `top-r8` against 100 ps. In `top-r8` it runs from a gated
  read-return register (332.0 ps) to port 6's read FIFO macro (541.7 ps),
  whose partition pin the trunk reaches at 290.3 ps against 202.6 to
  269.8 ps for the others. `top-r8`'s `cfg_clk` insertion is 454.4 ps
  against 420 ps, with one register hung straight on a wire net at
  252.6 ps; `top-r9` rebuilds both register trees above their leaves. Slew: `top-r8` has 37 pins over 320 ps at SS, the worst
  two inverters that an ECO slew repair had downsized on wire-load models
  (taken out again, commit 86a8452), then 23 leaf inputs of those branches.
- The partition's misses, each with its figure and cause in `signoff/pending`:
  setup -29.2 ps from the descriptor input `desc_data[89]` through ten gates
  and two upsized hold buffers into the table's ready flop, whose clock
  arrives 49.4 ps ahead of the register that the input budget counts from;
  shift-mode hold at -3.3 ps (SS) from the same input into the load select
  registers, where routing used up the 10 ps that the shift-mode repair
  keeps at placement. The ECO stage repairs functional hold only, and a
  shift-mode pass in the ECO (`port-r9`, trial, before the flow timed the
  gated registers) cost setup.
- The top's static IR drop: the own check reads 8.40% on VDD at the
  partitions' terminals (`top-r7`), where OpenROAD's solver puts each
  partition's power on one node of each of its ten M5 supply pins, so the
  figure overstates the drop there by an amount not measured; the register
  files read 2.79% and the top's cells 1.37%. `signoff`'s power and ir stop
  at the top on the specification's power entry for the 64x64 register
  files, which lie only inside the partitions (`tool:` rows, tried again on
  the layouts of `top-r7` and `top-r8` with signoff 1.6d on 2026-12-27, with
  the same stop). `top-r8`'s
  own check reads the same 8.40%.
- `signoff`'s sdc check counts the top's core-port budgets from the
  partitions' clock pins, while the specification's 550 ps counts from the
  core clocks' registers about 265 ps behind them, so it fails on budgets
  that the SDC writes from the partition's own view (`tool:` rows, tried
  again on `top-r7` on 2026-12-27 with the same result; the flat timing
  check stands in).
- Partition and top mutants survive whose change cannot be seen at the ports
  (*Verification figures*, section Mutant survivors); for the top's mutant 7
  that rests on the traces found, not on a proof.
- The partition comes to about 15,300 cells at the largest accepted `STREAMS`
  (12), against the plan's estimate of 20,000. The top's own logic was about
  52,200 cells after `top-r7`'s ECO, against 18,000.

![Top after its ECO and final stage, top-r7 (cells; wires not drawn)](runs/pictures/smc_top_r7_route.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `port/`, `top/` |
| `macros/` | simulation models of the register-file macros on their LEF pins |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `tests/scan/` | scan shift simulation of the final netlists |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk`; `flow/checks/` holds the own target checks |
| `signoff/`, `designs/` | sign-off configuration, open items and design descriptions |
| `doc/` | specification (*Sumas-SMC plan*, *Sumas-SMC interface*), review table, model check |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog, and
rumur (Debian package `rumur`) for `make model`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the latency bench and the four-state check, the partition's flow through
placement with its floorplan check, and `signoff run --early` at both levels.
On a clean clone of commit edd4f3b it passed in 26.0 minutes with four
threads and an empty HOME, beside a detailed route at 8 threads; later
commits change only the README and runs/. Other targets:

| Target | What it does |
|---|---|
| `make port-place`, `make top-place` | flow of a level through placement |
| `make port-gds`, `make top-gds` | flow of a level through routing, extraction and GDS |
| `make views` | hand-off views of both levels in `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) |
| `make signoff` | the whole flow, `signoff run` at both levels, the own checks and the scan shift simulation |
| `make own-checks`, `make scan-sim-port`, `make scan-sim-top` | the own target checks and shift simulations on the final databases |
| `make bench`, `make latency`, `make xcheck` | the bench runs, the latency bench and the four-state check outside `signoff` |
| `make model` | the three Murphi models (outside CI) |

Stages take `THREADS` (default 4); the runs in `runs/` name the thread count
they used, since OpenROAD repeats exactly only at a fixed count. Make `build/` a
link to a folder outside the checkout if you want results to survive a fresh
checkout. Every stage reruns when the content of its inputs or settings changes.
