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
`port-r11`, with the partition RTL of commit f9ad19f, which later commits
leave unchanged). Its whole `signoff run` passes every
check but slack, which stays open on the rows of `signoff/pending`: setup
-27.4 ps on 5 endpoints (a descriptor input into the table's ready flop) and
shift-mode hold -20.7 ps at SS (the scan input's port path and chain links).
The top `smc_top` was last taken to GDS as `top-r4e`, whose whole sign-off
run passes 19 checks, fails on routing, DRC and LVS (shorts at the DFI read
data pins left by its ECO's route), and is open on slack (setup -167.5 ps,
hold -100.3 ps at FF), slew, clocks, sdc, power, ir and levels. A new pass of
the top (`top-r7`, RTL of commit e0a0b7b) with the changes that those reports called for (RTL
changes after freeze, the top's clocks on M6 and M7, an area limit on the
ECO's hold buffers, DFI port register balancing) is routed: setup read
-4.8 ps after placement, -126.7 ps after the global route's repair
(estimates at SS) and -129.2 ps on the extracted route, hold -77.8 ps. Its
detailed route left 107 markers, all over the fourth register file of the
south band, where the global route had 592 overflow on M6, the only free
horizontal layer over that register file (*From placement to layout* in
`runs/`). Its ECO took setup to -114.5 ps by threshold swaps and added 2,013
hold buffers up to its area limit (hold -63.6 ps on its estimate); the
detailed route of the touched nets then stopped on a scan flop's enable pin
without an access point (DRT-1231), and the stage's fallback, a detailed
route of every signal net, was running at this commit. `signoff`'s power
and IR checks cannot run at the top (a `tool:` row), so the own IR check
stands in. RTL freeze is declared at commit
1c4fa17, with the later changes and their reasons in *Sumas-SMC plan*,
section RTL freeze.

## Targets and results

Partition figures come from `port-r11`: the RTL of commit f9ad19f, the flow
of commit 4359cf0 from the floorplan and the ECO stage of commit 67072c0, at
8 threads (`signoff run` in build/signoff/smc_port, recorded in
`runs/signoff.csv`, and the own checks), with extracted parasitics. Top
figures come from `top-r4e`: `top-r4`'s routed layout (RTL of commit
1c4fa17, flow of commit 0387633 to routing, `port-r8`'s views) taken through
the ECO stage of commit 5d40052 at 8 threads, then the final stage and the
GDS (see *From placement to layout*). Timing, DRC, LVS and the other layout
figures come from its whole `signoff run` at commit f48d968
(build/signoff/smc_top at that commit); insertion, skew, IR drop, cell and
area figures come from the own checks on the same database. The bench,
mutant and coverage figures come from `signoff run --only
lock,design,bench,mutants,coverage` with the bench of commit e293f46, on the
RTL of commit e0a0b7b at the top and of f9ad19f at the partition, whose RTL
later commits leave unchanged.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | -27.4 ps, 5 endpoints (`desc_data[90]` into the descriptor table's ready flop) | -167.5 ps, 408 endpoints (DRAM timing registers into the write staging read slot); core read-data outputs -95.2 ps |
| Hold at SS and FF | met | functional +7.8 ps (SS), +0.9 ps (FF); shift -20.7 ps (SS, sign-off), 58 endpoints | functional -26.1 ps (SS, 5 endpoints), -100.3 ps (FF, 641 endpoints); shift -26.1 ps (SS), -93.1 ps (FF); flat -115.6 ps at FF |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 96.34% (bench), 90.9% estimated with every owed refresh paid |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.5% in the outline of the freeze (58.61% final) | 50.0% (51.96% final) |
| Cells (estimate 20,000 / 18,000 own) | | 15,339 final at STREAMS 12 | 55,682 own, final (7,374 of them added by the ECO's hold repair) |
| SLVT share | at most 35% | 2.0% | 8.4% final (1,062 cells swapped by the ECO) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 329.6 ps, mc_clk 217.1 ps inside (SS) | flat, final, at SS: mc_clk 828.3 ps, cfg_clk 456.8 ps, core_clk of the south-row partitions 397.2 to 441.2 ps counted from the top's driver (north row 345.5 to 347.9 ps) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 59.7 ps at SS, 42.7 at TT, 33.8 at FF | mc_clk 407.0 ps at SS and 312.9 ps at FF over both levels (flat, final); 342.6 ps at TT (the level's own clock check) |
| Hold buffers | under 8% of cell area | 1,807 buffers, 5.81% | 11,442 buffers, 11.42% final (7,374 from the ECO's hold repair, which counts cells and not area) |
| Routing | no violation | none; 0 global-route overflow | sign-off's routing check fails on 151 shorts and the rule markers of the ECO's route (336 after its five rounds), by the DFI read data pins; 123 global-route overflow; 177 pins over the 320 ps slew limit at SS in sign-off (worst a clock buffer input, 572.2 ps) |
| DRC, LVS | clean | pass, pass | fail: 29 markers in 7 rules that stock blocks do not break, all at the DFI read data pins (sign-off's deck on 234 of the die's 1,170 windows); LVS 30 shorts at the same place |
| Static IR drop | 1% / 2% | 0.83% on VSS, 0.76% on VDD (sign-off) | 8.34% on VDD, 8.03% on VSS (own check standing in for sign-off's, which cannot run at the top), at the partitions' terminals, where the solver lumps each partition's current; 2.80% at the register files, 1.37% at the top's cells |
| Scan shift simulation | every chain | 4 of 4 chains pass | 36 of 36 chains pass on the final netlist |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.8% |
| Mutants caught | 85% all, 70% control | 86.7%, 75% | 86.7%, 90% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- `make signoff` has not run through both levels in one invocation. It has
  rebuilt the partition (`port-r11`, whose ECO ran again unchanged under
  the ECO script of commit 74fc379) and taken the top (`top-r7`) into its
  ECO stage, which was run again with make's own command line for the stage
  after that commit's fix, and was routing every signal net again at this
  commit. The top's final stage, GDS, sign-off, own checks and scan
  simulation are still to come, and a rerun of `make signoff` resumes from
  the stage digests.
- `top-r7`'s detailed route left 107 markers (shorts and end-of-line rules on
  M6, spacing on M4, cut spacing on V5) over the fourth register file of the
  south band, whose pins face west while the nets from its logic cross it
  eastward on M6. Mirroring that register file or widening the gap on its
  west side is the floorplan change that this points to.
- `top-r7`'s worst hold (-77.8 ps at FF on the extracted route) comes from
  one slow branch of the top register tree, whose level-3 buffer drives 23
  leaf buffers over 127.5 fF, so the ECO's 2,013 hold buffers took it only
  to -63.6 ps on their estimate. A tighter limit on the tree's branch nets
  is the change that this points to.
- The partition's misses, each with its figure and cause in `signoff/pending`:
  setup -27.4 ps from a descriptor input through about ten gates and two
  hold buffers into the table's ready flop, whose clock arrives about 48 ps
  ahead of the mean that the input budget counts from, and `rd_tready` into
  the enables of the output beat at about -20 ps (level timing); shift-mode
  hold at -20.7 ps (SS) on the scan input's port path and chain links, where
  routing used up the 10 ps that the shift-mode repair keeps. A larger margin
  at placement bought more than three times the buffers and spoiled routing
  (`port-r7`), and a shift-mode pass in the ECO (`port-r9`, trial) cost
  setup.
- The top, as last signed off (`top-r4e`): the ECO's detailed route left 156
  shorts by the DFI read data pins, which fail routing, LVS (30 shorts) and
  DRC; hold buffers reached 11.42% of the cell area under a limit that
  counted cells; setup missed by 167.5 ps from the DRAM timing registers and
  by 95.2 ps on the south-row read data out to the core ports; hold missed
  at every corner because the routed tree reached the top's registers far
  later than the partitions' (mc_clk skew 407.0 ps over both levels at SS,
  insertion 828.3 ps); the DFI port registers spread 97.7 ps from their mean
  and 45 clock pins exceeded 60 ps of slew at TT. Each has a change in
  `top-r7` (*Changes after the sign-off runs of port-r8 and top-r4e* in
  `runs/`), which its routed result has to confirm.
- The top's static IR drop: the own check reads 8.34% on VDD at the
  partitions' terminals (`top-r4e`), where OpenROAD's solver puts each
  partition's power on one node of each of its ten M5 supply pins, so the
  figure overstates the drop there by an amount not measured; the register
  files read 2.80% and the top's cells 1.37%. `signoff`'s power and ir stop
  at the top on the specification's power entry for the 64x64 register
  files, which lie only inside the partitions (`tool:` rows, tried again on
  signoff 1.6d with the same stop).
- `signoff`'s sdc check counts the top's core-port budgets from the
  partitions' clock pins, while the specification's 550 ps counts from the
  core clocks' registers about 265 ps behind them, so it fails on budgets
  that the SDC writes from the partition's own view (`tool:` rows; the flat
  timing check stands in).
- A south-row ready output can still miss at the top: the partition keeps
  650 ps on `desc_ready`, `wr_tready` and `rd_tvalid`, which are gated by the
  port enable, and `core7_wr_tready` read -74 ps in `top-r4e`.
- Partition and top mutants survive whose change cannot be seen at the ports
  (*Verification figures*, section Mutant survivors); for the top's mutant 7
  that rests on the traces found, not on a proof.
- The partition comes to about 15,300 cells at the largest accepted `STREAMS`
  (12), against the plan's estimate of 20,000. The top's own logic was about
  55,700 cells after `top-r4e`'s ECO, against 18,000.

![Top after detailed routing, top-r4 (cells; wires not drawn)](runs/pictures/smc_top_r4_route.png)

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
On a clean clone of commit 931f164 it passed in 26.7 minutes with four
threads and an empty HOME, beside other runs. Other targets:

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
