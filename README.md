# Sumas-SMC

Sumas-SMC is a stream memory controller for one LPDDR5X-7500 x32 channel, built in
ASAP7 at 937.5 MHz. Eight DSP cores push stream descriptors and write data into it,
each on its own clock, and it turns them into 64-byte bursts on a DFI 5.1 interface
and returns read data to each core as an AXI4-Stream. The top level `smc_top` holds
the scheduler, the command and timing generator, the write staging and read return
buffers and the AXI4-Lite registers, around eight copies of the hardened partition
`smc_port`.

![Routed partition](runs/pictures/smc_port_route.png)

**Status: not signed off.** The partition `smc_port` has been taken to GDS once, and
its first whole `signoff run` fails on the items listed in `signoff/pending`. The
top `smc_top` has been placed with the scan flops and its clock trees built, and
its timing repair stopped on hold (10,875 hold buffers, RSZ-0060), so it has no
routed layout, GDS or sign-off run yet. RTL freeze has not been declared, because
the model check of the scheduler's own rules found an open fault (design review
row K).

## Targets and results

Partition figures come from the run `port-r1` of the flow of commit d2d4725 (`signoff run` of build/signoff/smc_port, own checks in
build/checks/final), with extracted parasitics. Top figures come from the
run `top-r1` of the same flow, with estimated parasitics, and are estimates.
The bench, mutant and coverage figures come from `signoff run --only
lock,design,bench,mutants,coverage` on the RTL of this commit.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | -30.3 ps, 41 endpoints (routed) | -342.8 ps after the tree (estimate) |
| Hold at SS and FF | met | functional +14.3 ps (SS), +1.5 ps (FF); shift -31.7 ps (SS) at one unbuffered scan input | -194 ps after the tree (estimate), repair stopped |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 96.34% (bench), 90.9% estimated with every owed refresh paid |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 54.0% (58.8% final) | 50.0% |
| Cells (estimate 20,000 / 18,000 own) | | 15,885 final at STREAMS 12 | 39,683 own placed |
| SLVT share | at most 35% | 2.9% | 2.1% placed |
| Channels between partitions | at most 12 um | | 9.98 to 10.03 um |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 289 ps, mc_clk 245 ps inside (SS) | mc_clk flops 491 to 625 ps, register files 577 to 657 ps, partition pins 382 to 420 ps; cfg_clk 518 to 554 ps (estimate, SS) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 92.8 ps at SS, 64.7 at TT, 52.0 at FF | not measured flat |
| Hold buffers | under 8% of cell area | 1,820 buffers, 5.91% | repair stopped at 10,875 |
| Routing | no violation | 2 shorts, 1 spacing marker; 0 global-route overflow | not routed |
| DRC, LVS | clean | DRC pass; LVS 2 shorts and 2 opens | not run |
| Static IR drop | 1% / 2% | not judged, since the power check fails | not run |
| Scan shift simulation | every chain | 4 of 4 chains pass | not run |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.8% |
| Mutants caught | 85% all, 70% control | 86.7%, 75% | 86.7%, 80% |

Outlines: partition die 54.864 x 107.460 um, core 52.704 x 105.300 um; top die
381.240 x 293.760 um, core 379.080 x 291.600 um.

## What is open

- The flow of this commit answers several of the misses below: it stands the
  clock muxes a row inside the core, buffers `scan_en` and the bare scan inputs,
  and gives the scan ports their delays and budgets. A run with these changes
  reached global routing only (`port-r2` in *From placement to layout*).
- The partition's sign-off misses of `port-r1`, each with its figure and cause in
  `signoff/pending`: an unbuffered `scan_en` (slew), two scan inputs without an
  input buffer (port buffers, shift hold), setup on 41 endpoints, the scan ports'
  delays in the functional SDC and their shift budgets, clock slew at one gated
  leaf, three routing markers, the `core_clk` mux standing in the core's top row
  (grid and LVS), and the workload's core clock period in the power check, which
  leaves static IR drop unjudged. `core_clk` skew at SS (92.8 ps) is over the
  80 ps target. Gate simulation, equivalence, the RTL match, DRC, coverage and
  mutants pass; crossings and structure pass with the entries that
  `signoff/smc_port.toml` now lists.
- The top: the partition views were written from the partition's global-route
  database for placement, its hold repair stops (inputs from the core ports into
  the partitions, the staging macros and the DFI read data fail hold by up to
  194 ps at FF, because their budgets count from a clock latency that does not
  include the partitions' own trees), and it has no routing, GDS, flat timing or
  sign-off run.
- The scheduler's age rule can starve an expired read when AGE_LIMIT is below 22
  with the reset timings (design review row K, *Model check of the memory
  protocol*); the pick model fails on it in `make model`. The heartbeat release
  handshake is not model-checked.
- RTL freeze, hand-off views of the top, the top's pin order file and the whole
  `make signoff`.
- The partition comes to about 15,900 cells at the largest accepted `STREAMS`
  (12), against the plan's estimate of 20,000. The top's own logic is about 39,700
  placed cells, against 18,000.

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
On a clean clone of commit eedc603 it passed in 28.9 minutes with four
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
