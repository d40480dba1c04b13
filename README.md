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
`port-r8`); its whole `signoff run` passed 25 checks and left slack open on the
rows of `signoff/pending`: one clock-gate enable path in setup (-31.9 ps) and
shift-mode hold on 15 endpoints (-10.7 ps). Routing and electrical failed in
that run only on two pending rows that no longer matched, which were removed
afterwards. The top `smc_top` (run `top-r4`) is taken to GDS with its eight
partitions from its routed layout, whose ECO changed only threshold flavours:
the ECO's hold repair and second detailed route ran, but the stage stopped at
its placement check before writing its database. Its sign-off (drc,
routing, power and ir in runs of their own; clocks, sdc, constrained and
exceptions had not reported at this landing) passes drc and LVS and fails on
setup (-168.6 ps), hold (-157.5 ps at FF), slew (181 pins over the limit)
and the router's 17 markers; power and IR stop on a limit of the specification's. Flat
timing fails on the mc_clk skew over both levels (402.5 ps at SS). RTL freeze is declared
at commit 1c4fa17 (*Sumas-SMC plan*, section RTL freeze).

## Targets and results

Partition figures come from `port-r8`, with the RTL of commit 1c4fa17 and the
flow of commit c74cb39 (`signoff run` in build/signoff/smc_port_r8, recorded in
`runs/signoff.csv`, and the own checks), with extracted parasitics. The flow's
later changes leave the partition's databases as they were: its tree and
global-route stages, rerun after them, wrote the same databases, and its ECO
stage repairs hold only where the routed layout misses it. Top figures come
from `top-r4`, with the RTL of commit 1c4fa17, the flow of commit 0387633,
`port-r8`'s views and 8 threads (see *From placement to layout*), on its final
database: the routed layout with the ECO's threshold swap and without its hold
repair. Timing, LVS and the other layout figures come from its `signoff run`
(build/signoff/smc_top_r4; drc, routing, power and ir, and structure and
crossings with the entries of commits 47c93e1 and c5d30b3, run alone in
folders of their own beside it); insertion,
skew, cell and area figures come from the own checks on the same database.
The bench, mutant and coverage figures come from `signoff run --only
lock,design,bench,mutants,coverage` on the RTL of commit 1c4fa17.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | -31.9 ps, 2 endpoints (`rd_tready` into a clock gate) | -168.6 ps, 412 endpoints (DRAM timing registers into the write staging pointers); core read-data outputs -95.3 ps |
| Hold at SS and FF | met | functional +15.9 ps (SS), +3.5 ps (FF); shift -10.7 ps (SS, sign-off), 15 endpoints | functional -81.9 ps (SS), -157.5 ps (FF, 1,485 endpoints); shift -92.9 ps (SS), -142.0 ps (FF); flat -173.3 ps at FF; the ECO's hold repair is not in this database |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 96.34% (bench), 90.9% estimated with every owed refresh paid |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.9% (58.0% final) | 50.0% (51.47% final) |
| Cells (estimate 20,000 / 18,000 own) | | 15,518 final at STREAMS 12 | 48,308 own, final |
| SLVT share | at most 35% | 2.3% | 9.7% final (1,062 cells swapped by the ECO) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 327.0 ps, mc_clk 219.4 ps inside (SS) | flat, final, at SS: mc_clk 822.8 ps, cfg_clk 459.6 ps, core_clk of the south-row partitions 397.3 to 441.2 ps counted from the top's driver (north row 345.5 to 347.9 ps) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 55.9 ps at SS, 39.2 at TT, 30.4 at FF | mc_clk 402.5 ps at SS and 309.9 ps at FF over both levels (flat, final); 339.1 ps at TT (the level's own clock check) |
| Hold buffers | under 8% of cell area | 1,887 buffers, 6.18% | 4,068 buffers, 4.38% final (3,996 functional, 76 shift) |
| Routing | no violation | none; 0 global-route overflow | 17 router markers after five rounds (8 at one macro's M4 pins), which sign-off's routing check fails on; 123 global-route overflow; 181 pins over the 320 ps slew limit at SS in sign-off (worst a clock buffer input, 575.6 ps) |
| DRC, LVS | clean | pass, pass | pass (sign-off's deck on 234 of the die's 1,170 windows), pass |
| Static IR drop | 1% / 2% | pass | not measured: sign-off's power and ir stop on the specification's 64x64 macro power in the top's limits, since those macros lie only inside the partitions |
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
- The top: `top-r4`'s final database lacks the ECO's hold repair. Rerun from
  the same routed layout, the ECO inserted 7,374 hold cells (stopping at its 5%
  limit with hold at -99.0 ps on its estimate), routed every signal net again
  with 358 markers left after five rounds, placed the fill, and then stopped at
  its placement check (DPL-0011, padding on 439 cells) before writing its
  database; commit 76e6b60 clears the padding ahead of that check and has not
  run yet. The GDS was therefore streamed from the routed layout with only the
  ECO's threshold swap. Its hand-off views have not been written, and `make
  signoff` has not been run through. Of its sign-off run, clocks, sdc,
  constrained, exceptions, levels, goals, faults and record had not reported
  at this landing; routing, power, ir and drc were run alone.
- The top's timing (*From placement to layout*): setup misses by 168.6 ps from
  the register block's DRAM timing registers across the die into the write
  staging pointers and the command generator's wait counters, and by 95.3 ps
  on the partitions' read data out to the core ports. Hold misses at every
  corner, mostly from the partitions' memory side into the top's registers,
  because the routed tree reaches the top's registers far later than the
  partitions' (mc_clk skew 402.5 ps over both levels at SS, insertion 822.8
  ps). The scheduler, command generator and register block stand in the east
  strip rather than the centre of the south band that the plan gives them.
- The top's clock trees: commit 098cfad balances the partitions' trunk on
  their views' clock arrival and moves each clock gate beside its first group
  of leaves (latest register 596.8 -> 485.5 ps on the placement estimate). A
  pass to global route with it (`top-r5`) read hold at -138.0 ps (-183.9 in
  `top-r4`) and 33 clock pins over the slew limit (51), but setup at -399.8
  ps before repair; the tree builder's leaf buffers in the east strip still
  see about 600 ps of slew at global route, and cfg_clk's latest register
  was at 415.3 ps after the tree against the 420 ps limit (estimate).
- A shift-mode hold pass in the partition's ECO (`port-r9`, trial) closed the
  shift-mode endpoints that OpenROAD sees, but sign-off still read -9.4 ps on
  the scan input's port path, and setup on the `rd_tready` path fell from
  -31.9 to -54.3 ps (-54.9 ps in the level timing check when only the
  touched nets and their neighbours' were routed again). The partition stays
  at `port-r8`.
- The heartbeat release handshake is not model-checked, and four partition
  mutants survive whose change the specification does not bound
  (*Verification figures*).
- The partition comes to about 15,500 cells at the largest accepted `STREAMS`
  (12), against the plan's estimate of 20,000. The top's own logic is about
  49,000 cells after repair, against 18,000.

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
On a clean clone of commit 098cfad it passed in 25.3 minutes with four
threads and an empty HOME. Other targets:

| Target | What it does |
|---|---|
| `make port-place`, `make top-place` | flow of a level through placement |
| `make port-gds`, `make top-gds` | flow of a level through routing, extraction and GDS |
| `make views` | hand-off views of both levels in `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) |
| `make signoff` | the whole flow, `signoff run` at both levels, the own checks and the scan shift simulation |
| `make own-checks`, `make scan-sim-port`, `make scan-sim-top` | the own target checks and shift simulations on the final databases |
| `make bench`, `make latency`, `make xcheck` | the bench runs, the latency bench and the four-state check outside `signoff` |
| `make model` | both Murphi models (outside CI) |

Stages take `THREADS` (default 4); the runs in `runs/` name the thread count
they used, since OpenROAD repeats exactly only at a fixed count. Make `build/` a
link to a folder outside the checkout if you want results to survive a fresh
checkout. Every stage reruns when the content of its inputs or settings changes.
