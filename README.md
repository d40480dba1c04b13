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
`port-r8`), and its whole `signoff run` passes 25 checks and leaves only slack
open, on the rows of `signoff/pending`: one clock-gate enable path in setup
(-31.9 ps) and shift-mode hold on 15 endpoints (-10.7 ps). The top `smc_top`
(run `top-r3`) is placed with its logic kept out of the channels, its clock
trees are built and its timing repaired, and its global route ends with 169
overflow after ten rounds; it has no routed layout, GDS, flat timing or
sign-off run yet. RTL freeze is declared at commit 1c4fa17 (*Sumas-SMC plan*,
section RTL freeze).

## Targets and results

Partition figures come from `port-r8`, with the RTL of commit 1c4fa17 and the
flow of commit c74cb39 (`signoff run` in build/signoff/smc_port_r8, recorded in
`runs/signoff.csv`, and the own checks), with extracted parasitics. Top figures
come from `top-r3`, with the RTL of commit 1c4fa17, the flow of commit 0b559ad
and the partition's views of `port-r6` (see *From placement to layout*), after
the tree and repair, with estimated parasitics, and are estimates. The bench,
mutant and coverage figures come from `signoff run --only
lock,design,bench,mutants,coverage` on the RTL of commit 1c4fa17.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | -31.9 ps, 2 endpoints (`rd_tready` into a clock gate) | -157.1 ps after repair, -328.2 ps at global route (estimates) |
| Hold at SS and FF | met | functional +15.9 ps (SS), +3.5 ps (FF); shift -10.7 ps (SS, sign-off), 15 endpoints | +5.0 ps after repair at both corners, -185.5 ps at global route before its repair (estimates) |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 96.34% (bench), 90.9% estimated with every owed refresh paid |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.9% (58.0% final) | 50.0% (51.35% after repair) |
| Cells (estimate 20,000 / 18,000 own) | | 15,518 final at STREAMS 12 | 48,958 own after repair |
| SLVT share | at most 35% | 2.3% | 5.3% after repair |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 327.0 ps, mc_clk 219.4 ps inside (SS) | mc_clk top flops mean 420.0 ps, partitions' flops balanced to 414.4 ps; cfg_clk mean 400.7 ps, latest 456.6 ps, over the limit (estimates, SS) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 55.9 ps at SS, 39.2 at TT, 30.4 at FF | not measured flat |
| Hold buffers | under 8% of cell area | 1,887 buffers, 6.18% | 5,544 buffers, 6.09% after repair (4,689 functional, 855 shift; estimate) |
| Routing | no violation | none; 0 global-route overflow | 169 global-route overflow after ten rounds (estimate); not routed |
| DRC, LVS | clean | pass, pass | not run |
| Static IR drop | 1% / 2% | pass | not run |
| Scan shift simulation | every chain | 4 of 4 chains pass | not run |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.8% |
| Mutants caught | 85% all, 70% control | 86.7%, 75% | 86.7%, 85% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- The partition's misses, each with its figure and cause in `signoff/pending`.
  The clock-gate enable path is design review row N, whose fix (a flop enable on
  the output beat) is an RTL change after freeze. The shift-mode hold miss
  needs repair on the routed estimate, since a larger margin at placement
  bought more than three times the buffers and spoiled routing.
- The top: `top-r3` keeps its logic out of the channels and the north band by
  soft placement blockages, which took the global-route overflow from 7,874
  (`top-r2`, after repair) to 169 after ten rounds. It is not yet routed, so it
  has no GDS, flat timing, scan simulation, hand-off views or sign-off run, and
  `make signoff` has not been run through. Its scheduler, command generator
  and register block moved into the east strip rather than the centre of the
  south band that the plan gives them. Setup misses by 157 ps after the tree
  and repair (estimate), and the latest `cfg_clk` register by 37 ps over the
  420 ps insertion limit. Blocking the strips as well kept them in the south
  band but gave worse timing and four times the overflow at placement.
- On the global route's estimate the top's tree loses its balance: the
  buffers that drive the `mc_clk` clock gates from the trunk's end reach gate
  copies standing beside their registers over long nets, which the tree stage
  sized on M5's resistance and global routing puts on M4 to M7 with detours.
  Hold read -185.5 ps and setup -328.2 ps there, and -71.8 and -163.2 ps with
  the clock nets held to M6 and M7 (*From placement to layout*). The fix is
  gate drivers beside the gates and the long clock nets on the upper layers,
  estimated as routed, which is not yet in the flow.
- `top-r3` ran on `port-r6`'s views, whose LEF and pins equal `port-r8`'s;
  the flow's digests will rerun the top on `port-r8`'s views. Its shift-mode
  hold repair ran at the 25 ps margin that the flow has since returned to
  10 ps, and its placement left 22 unloaded buffers from repair.
- The heartbeat release handshake is not model-checked, and four partition
  mutants survive whose change the specification does not bound
  (*Verification figures*).
- The partition comes to about 15,500 cells at the largest accepted `STREAMS`
  (12), against the plan's estimate of 20,000. The top's own logic is about
  49,000 cells after repair, against 18,000.

![Placed top](runs/pictures/smc_top_r3_place.png)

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
On a clean clone of commit 3332b3a it passed in 27.9 minutes with four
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
