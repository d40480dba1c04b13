# Sumas-SMC

Sumas-SMC is a stream memory controller for one LPDDR5X-7500 x32 channel, built in
ASAP7 at 937.5 MHz. Eight DSP cores push stream descriptors and write data into it,
each on its own clock, and it turns them into 64-byte bursts on a DFI 5.1 interface
and returns read data to each core as an AXI4-Stream. The top level `smc_top` holds
the scheduler, the command and timing generator, the write staging and read return
buffers and the AXI4-Lite registers, around eight copies of the hardened partition
`smc_port`.

![Routed partition, port-r8](runs/pictures/smc_port_route.png)

**Status: not signed off.** The partition `smc_port` is routed to GDS (run
`port-r8`). Its whole `signoff run`, repeated on the same layout at commit
4aa90d2, gives SIGNOFF OPEN: 28 checks pass, and slack stays open on the rows
of `signoff/pending`, one clock-gate enable path in setup (-31.9 ps) and
shift-mode hold on 15 endpoints (-10.7 ps). The top `smc_top` (run
`top-r4e`) is taken to GDS with its eight partitions through the flow's own
ECO stage, whose hold repair now runs to the end on `top-r4`'s routed
layout. Its whole sign-off run (build/signoff/smc_top, figures recorded in
`runs/signoff.csv`) passes 19 checks, fails on routing, DRC and LVS (151
shorts in the routing check, 30 in LVS, all at the DFI read data pins,
where the ECO's detailed route left 156 shorts among its 336 markers), and
is open on slack (setup -167.5 ps, hold -100.3 ps at FF), slew (177 pins
over the limit), clocks, sdc, power, ir and levels. The own checks fail on the
mc_clk skew over both levels (407.0 ps at SS), the hold-buffer area (11.42%)
and the static IR drop (8.34%). `signoff`'s power and IR checks cannot run
at the top (a `tool:` row), so the own IR check stands in. RTL freeze is
declared at commit 1c4fa17 (*Sumas-SMC plan*, section RTL freeze).

## Targets and results

Partition figures come from `port-r8`, with the RTL of commit 1c4fa17 and the
flow of commit c74cb39 (`signoff run` in build/signoff/smc_port, recorded in
`runs/signoff.csv`, and the own checks), with extracted parasitics. The flow's
later changes leave the partition's databases as they were: its tree and
global-route stages, rerun after them, wrote the same databases, and its ECO
stage repairs hold only where the routed layout misses it. Top figures come
from `top-r4e`: `top-r4`'s routed layout (RTL of commit 1c4fa17, flow of
commit 0387633 to routing, `port-r8`'s views) taken through the ECO stage of
commit 5d40052 at 8 threads, then the final stage and the GDS (see *From
placement to layout*). Timing, DRC, LVS and the other layout figures come
from its whole `signoff run` at commit f48d968 (build/signoff/smc_top);
insertion, skew, IR drop, cell and area figures come from the own checks on
the same database. The bench, mutant and coverage figures come from
`signoff run --only lock,design,bench,mutants,coverage` on the RTL of commit
1c4fa17.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | -31.9 ps, 2 endpoints (`rd_tready` into a clock gate) | -167.5 ps, 408 endpoints (DRAM timing registers into the write staging read slot); core read-data outputs -95.2 ps |
| Hold at SS and FF | met | functional +15.9 ps (SS), +3.5 ps (FF); shift -10.7 ps (SS, sign-off), 15 endpoints | functional -26.1 ps (SS, 5 endpoints), -100.3 ps (FF, 641 endpoints); shift -26.1 ps (SS), -93.1 ps (FF); flat -115.6 ps at FF |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 96.34% (bench), 90.9% estimated with every owed refresh paid |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.9% (58.0% final) | 50.0% (51.96% final) |
| Cells (estimate 20,000 / 18,000 own) | | 15,518 final at STREAMS 12 | 55,682 own, final (7,374 of them added by the ECO's hold repair) |
| SLVT share | at most 35% | 2.3% | 8.4% final (1,062 cells swapped by the ECO) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 327.0 ps, mc_clk 219.4 ps inside (SS) | flat, final, at SS: mc_clk 828.3 ps, cfg_clk 456.8 ps, core_clk of the south-row partitions 397.2 to 441.2 ps counted from the top's driver (north row 345.5 to 347.9 ps) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 55.9 ps at SS, 39.2 at TT, 30.4 at FF | mc_clk 407.0 ps at SS and 312.9 ps at FF over both levels (flat, final); 342.6 ps at TT (the level's own clock check) |
| Hold buffers | under 8% of cell area | 1,887 buffers, 6.18% | 11,442 buffers, 11.42% final (7,374 from the ECO's hold repair, which counts cells and not area) |
| Routing | no violation | none; 0 global-route overflow | sign-off's routing check fails on 151 shorts and the rule markers of the ECO's route (336 after its five rounds), by the DFI read data pins; 123 global-route overflow; 177 pins over the 320 ps slew limit at SS in sign-off (worst a clock buffer input, 572.2 ps) |
| DRC, LVS | clean | pass, pass | fail: 29 markers in 7 rules that stock blocks do not break, all at the DFI read data pins (sign-off's deck on 234 of the die's 1,170 windows); LVS 30 shorts at the same place |
| Static IR drop | 1% / 2% | 0.77% (sign-off) | 8.34% on VDD, 8.03% on VSS (own check standing in for sign-off's, which cannot run at the top), at the partitions' terminals, where the solver lumps each partition's current; 2.80% at the register files, 1.37% at the top's cells |
| Scan shift simulation | every chain | 4 of 4 chains pass | 36 of 36 chains pass on the final netlist |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.8% |
| Mutants caught | 85% all, 70% control | 86.7%, 75% | 86.7%, 85% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- The partition's misses, each with its figure and cause in `signoff/pending`.
  The clock-gate enable path is design review row N, whose fix (a flop enable on
  the output beat) is an RTL change after freeze. The shift-mode hold miss
  needs repair on the routed layout, since a larger margin at placement
  bought more than three times the buffers and spoiled routing; that repair
  was tried in `port-r9` (below).
- The top's layout: the ECO's detailed route ended its five rounds with 336
  markers, and its 156 shorts by the DFI read data pins (x = 270 to 272 um on
  the south edge, where hold cells crowd the DFI inputs) fail LVS (30 shorts)
  and DRC. The stage needs more rounds or a repair of those nets. Its hold
  repair limits new cells by count (5%), which let hold buffers reach 11.42%
  of the cell area, against 8%, with hold still at -100.3 ps at FF.
- The top's timing (*From placement to layout*): setup misses by 167.5 ps from
  the register block's DRAM timing registers across the die into the write
  staging read slot and the command generator's wait counters, and by 95.2 ps
  on the partitions' read data out to the core ports. Hold misses at every
  corner, because the routed tree reaches the top's registers far later than
  the partitions' (mc_clk skew 407.0 ps over both levels at SS, insertion
  828.3 ps), and buffers cannot make up that skew within the area target.
  The scheduler, command generator and register block stand in the east
  strip rather than the centre of the south band that the plan gives them.
- The top's clock trees: commit 098cfad balances the partitions' trunk on
  their views' clock arrival and moves each clock gate beside its first group
  of leaves (latest register 596.8 -> 485.5 ps on the placement estimate). A
  pass to global route with it (`top-r5`) read hold at -138.0 ps (-183.9 in
  `top-r4`) and 33 clock pins over the slew limit (51), but setup at -399.8
  ps before repair; the tree builder's leaf buffers in the east strip still
  see about 600 ps of slew at global route, and cfg_clk's latest register
  was at 415.3 ps after the tree against the 420 ps limit (estimate).
- The top's static IR drop: the own check reads 8.34% on VDD at the
  partitions' terminals, where OpenROAD's solver puts each partition's 35.8
  mW on one node of each of its ten M5 supply pins, so the figure overstates
  the drop there by an amount not measured; the register files read 2.80%
  and the top's cells 1.37%. `signoff`'s power and ir stop at the top on the
  specification's power entry for the 64x64 register files, which lie only
  inside the partitions (`tool:` rows).
- `signoff`'s sdc check counts the top's core-port budgets from the
  partitions' clock pins, while the specification's 550 ps counts from the
  core clocks' registers 264.2 ps behind them, so it fails on budgets that
  the SDC writes from the partition's own view (`tool:` rows; the flat timing
  check stands in). Its clocks check fails on the DFI port registers' spread
  (100.9 ps against 53.3 ps) and on 45 clock pins over 60 ps of slew at TT,
  as read on `top-r4`'s final database, whose trees `top-r4e` keeps.
- A shift-mode hold pass in the partition's ECO (`port-r9`, trial) closed the
  shift-mode endpoints that OpenROAD sees, but sign-off still read -9.4 ps on
  the scan input's port path, and setup on the `rd_tready` path fell from
  -31.9 to -54.3 ps (-54.9 ps in the level timing check when only the
  touched nets and their neighbours' were routed again). The partition stays
  at `port-r8`.
- Four partition mutants survive whose change the specification does not
  bound (*Verification figures*).
- The partition comes to about 15,500 cells at the largest accepted `STREAMS`
  (12), against the plan's estimate of 20,000. The top's own logic is about
  55,700 cells after the ECO, against 18,000.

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
On a clean clone of commit f48d968 it passed in 25.8 minutes with four
threads and an empty HOME. Other targets:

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
