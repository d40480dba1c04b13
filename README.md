# Sumas-SMC

Sumas-SMC is a stream memory controller for one LPDDR5X-7500 x32 channel, built in
ASAP7 at 937.5 MHz. Eight DSP cores push stream descriptors and write data into it,
each on its own clock, and it turns them into 64-byte bursts on a DFI 5.1 interface
and returns read data to each core as an AXI4-Stream. The top level `smc_top` holds
the scheduler, the command and timing generator, the write staging and read return
buffers and the AXI4-Lite registers, around eight copies of the hardened partition
`smc_port`.

![Routed partition, port-r11](runs/pictures/smc_port_r11_route.png)

**Status: not signed off.** The RTL changed after `top-r10` to mend four
defects found by tests (*Sumas-SMC plan*, section RTL freeze): a row opened
for an expired head is now held for its port's page hits, a weight-credit
round ends on the ports' waiting page hits, every command keeps the RL and
WL of its pick, and `mc_rst_n` drops the core ports' readies at once. The
scheduler's pick loop was then rebuilt so that those mends leave it shorter
than before them (commits 955cb1d and 04a431a, with the same outputs in
every cycle of the bench): `make scheduler-loop` reads +226.4 ps of slack
on the scheduler alone, against +64.0 ps before the mends and +5.0 ps after
them. The partition on that RTL (`port-r16`, rebuilt from synthesis with
the flow of commit 228f3f5, with every sign-off figure equal to
`port-r13e`'s) ends its whole `signoff run` with SIGNOFF PASS. No whole
sign-off of the top on that RTL is recorded. The newest top, `top-r16`
(RTL 04a431a, flow of commit cf4c6ba, `port-r16`'s views), reached GDS but
does not route clean: the functional ECO's hold buffers crowd the DFI read
data pins at the south edge (536 within 22 x 12 um), and the router left
1,705 markers, 1,572 of them there, where LVS finds 34 shorts. On that
layout the DFI port window, the `cfg_clk` insertion (417.9 ps, against
`top-r10`'s 406.1 ps) and sign-off's hold at every corner are met; clock
slew misses on 7 register clock pins (74.5 ps at TT), the top's `mc_clk`
skew reads 144.6 ps at SS, worse than `top-r10`'s 131.3 ps, and
setup misses by 28.2 ps on 13 core inputs and by 58.3 ps on the core-port
output `core5_wr_tready`. The last top that routed clean is
`top-r14` (RTL 04a431a, flow and constraints of commit 37a92ff,
`port-r13e`'s views), whose sign-off ran without drc and the function
checks. The top's figures below are `top-r16`'s where they were measured,
with `top-r14`'s and `top-r10`'s (the top RTL of commit e0a0b7b, before the
mends) beside them.
RTL freeze is declared at commit 1c4fa17, with the later changes
and their reasons in *Sumas-SMC plan*, section RTL freeze.

## Targets and results

Partition figures come from `port-r16`: the RTL of commit 04a431a and the
flow of commit 228f3f5 at 8 threads, from its whole `signoff run --record`
(build/signoff/smc_port, recorded in `runs/signoff.csv`, SIGNOFF PASS) and
`make own-checks` on the same database; they equal `port-r13e`'s. `top-r16`'s
figures come from the RTL of commit 04a431a, the flow and constraints of
commit cf4c6ba and `port-r16`'s views, at 11 threads from the floorplan on,
from its `signoff run` without drc (build/signoff/smc_top.r16), its
`signoff run --only drc` (build/signoff/smc_top.r16drc2) and `--only
gatesim` (build/signoff/smc_top.r16gs), and `make
own-checks` and `make scan-sim-top`, all at commit 228f3f5 on the same
database. `top-r14`'s figures come from the RTL of commit 04a431a, the flow
and constraints of commit 37a92ff and `port-r13e`'s views, at 10 threads
from placement on, from its `signoff run` without drc and the function
checks (configuration of commit 37a92ff), and from `make own-checks` and
`make scan-sim-top` at commit 56db7c1. `top-r10`'s figures come from the top
RTL of commit e0a0b7b and `port-r12`'s views, the flow and constraints of
commit cb4eab9, timed in its whole `signoff run --record` at commit 738f47c
(the smc_top rows of `runs/signoff.csv`) and measured by `make own-checks`
on the same database. The top's read throughput figure is from the RTL and
bench of commit ef2cd4c (`make throughput`), its latency figures from commit
55c7a0e (`make latency`), its coverage and mutant figures from the `signoff
run --only lock,design,bench,mutants,coverage` of CI on a clean clone of
commit 60a5d8e.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | +0.2 ps (sign-off and own check) | `top-r16` (sign-off): -28.2 ps, 13 endpoints, core inputs into the partitions (`core5_wr_tdata[70]` into `u_port5/wr_tdata[70]`); core-port output `core5_wr_tready` -58.3 ps; flat -117.9 ps across the boundary (own check). `top-r14` (sign-off): -35.4 ps, 9 endpoints, core inputs into the partitions; core-port outputs +0.5 ps. `top-r10`: -153.9 ps, 499 endpoints; flat -141.7 ps across the boundary |
| Hold at SS and FF | met | functional +17.5 ps (SS), +11.4 ps (TT), +3.6 ps (FF); shift +14.3 ps (SS), +10.4 ps (TT), +3.5 ps (FF) (sign-off) | `top-r16` (sign-off): functional and shift met at every corner; flat (own check) functional -13.1 ps at FF, shift -83.0 ps at SS and -46.8 ps at FF. `top-r14` (sign-off): functional -31.9 ps at FF (8 endpoints), shift met; flat shift -80.5 ps at SS. `top-r10`: functional -61.6 ps at FF, shift -48.2 ps at FF; flat -76.1 ps at FF (functional), -70.4 ps at SS and -146.0 ps at FF (shift) |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 88.73% at the lowest of 24 layouts (layout 20 of `make throughput`, which the workload run measures, so `bench_dfi_read_busy_pct` reads the same); every layout passes |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.5% in the outline of the freeze (58.96% final) | 50.0% (51.70% final, `top-r16`) |
| Cells (estimate 20,000 / 18,000 own) |  | 15,581 final at STREAMS 12 | 50,826 own, final (`top-r16`); 51,398 (`top-r14`) |
| SLVT share | at most 35% | 1.82% | 3.97% final (`top-r16`, 2,016 cells, 318 of them swapped by the ECO); 3.03% (`top-r14`) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 315.3 ps, mc_clk 216.9 ps inside (SS) | `top-r16`, flat, final, at SS: mc_clk 494.7 ps, cfg_clk 417.9 ps, core_clk of ports 1, 3, 5 and 7 389.5 to 448.2 ps counted from the top's pin (ports 0, 2, 4 and 6 328.7 to 333.9 ps). `top-r14`: mc_clk 533.6 ps, cfg_clk 446.7 ps, core_clk up to 395.1 ps. `top-r10`: cfg_clk 406.1 ps |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 53.9 ps at SS, 42.1 at TT, 35.8 at FF | `top-r16` (sign-off): DFI port registers within sign-off's 53.3 ps of the mean `mc_clk` arrival; clock slew at TT up to 74.5 ps on 7 register clock pins, against 60 ps. `top-r16` (own checks): mc_clk 144.6 ps at SS, 120.1 ps at TT, 109.7 ps at FF at the top alone; 144.6 ps at SS and 110.7 ps at FF over both levels (flat, final). `top-r14`: DFI port registers up to 80.9 ps late (186 of 537), clock slew up to 141.2 ps on 36 pins, mc_clk 147.0 / 130.8 / 122.4 ps at the top, 161.4 ps over both levels. `top-r10`: mc_clk 131.3 / 113.4 / 108.9 ps at the top, 166.0 ps at SS over both levels |
| Hold buffers | under 8% of cell area | 2,062 buffers, 6.55% | `top-r16`: 5,890 buffers, 6.12% final. `top-r14`: 6,710, 7.00%. `top-r10`: 7,432, 7.50% |
| Routing | no violation | sign-off's routing check passes; 2 router markers on a clock net's non-default spacing, which sign-off holds to the LEF's | `top-r16`: 1,705 router markers after the shift-mode ECO's route, 1,572 of them at x 240 to 260 um, y 0 to 10 um beside `dfi_rddata[128]` to `[191]` (the functional ECO's route left 622, all there; the first detailed route 6 elsewhere); 547 global-route overflow; 35 pins over the 320 ps slew limit at SS in sign-off (core inputs of the partitions, up to 418.7 ps at `u_port5/wr_tdata[31]`). `top-r14`: sign-off's routing check passes, 461 overflow, 22 pins over the slew limit (up to 423.1 ps). `top-r10`: routing check passes, 57 pins over the slew limit |
| DRC, LVS | clean | pass, pass | `top-r16`: drc fails (35 markers in 6 rules, all at x 249 to 254 um, y 0 to 5 um, on the deck's 234 of 1,170 windows), LVS fails (34 shorts among the DFI read data nets at the south edge). `top-r14`: drc not run, LVS pass. `top-r10`: pass, pass (sign-off's deck on 234 of the die's 1,170 windows) |
| Static IR drop | 1% / 2% | 0.87% (sign-off) | `top-r16`: 8.40% on VDD, 8.09% on VSS (own check standing in for sign-off's, which cannot run at the top), at the partitions' terminals, where the solver lumps each partition's current; 2.78% at the register files, 1.38% at the top's cells (`top-r14`: 8.40%, 2.77%, 1.32%) |
| Scan shift simulation | every chain | 4 of 4 chains pass | 36 of 36 chains pass on `top-r16`'s final netlist (and on `top-r14`'s) |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.6% |
| Mutants caught | 85% all, 70% control | 90%, 75% | 90%, 90% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- The top on the mended RTL has no whole sign-off run. `top-r16` (RTL of
  commit 04a431a, flow of commit cf4c6ba, `port-r16`'s views) reached GDS
  and ran sign-off in parts (all but drc, drc alone, gatesim alone), the
  own checks and the scan shift simulation; routing, drc and LVS fail on
  it. `top-r14` (flow and constraints of commit 37a92ff,
  `port-r13e`'s views) is the last top that routed clean. Their misses are
  listed below and in `signoff/pending`.
- Routing at the top: `top-r16`'s functional ECO put 187 of its 1,051 hold
  buffers beside the pins `dfi_rddata[128]` to `[191]`, where 536 hold
  buffers then stood within 22 x 12 um, and its five-iteration route of
  every signal net left 622 markers there. The shift-mode ECO's routes
  ended with 1,705 markers, 1,572 of them in that spot; LVS finds 34 shorts
  among the DFI read data nets, and drc 35 markers in 6 rules at x 249
  to 254 um, y 0 to 5 um. Placing those hold buffers away
  from the pins is the change this points to; it has not been tried.
- `make signoff` has not run through both levels in one invocation. Its
  parts have run: the partition's flow and whole sign-off (`port-r16`), and
  for the top the flow to GDS, the `signoff run` in three parts, `make
  own-checks` and `make scan-sim-top` on `top-r16`.
- Setup at the top: `top-r16` misses by 28.2 ps at SS on 13 core inputs
  into the partitions (`core5_wr_tdata[70]` into `u_port5/wr_tdata[70]`),
  whose nets cross the other row and slew up to 418.7 ps at the partitions'
  pins, and by 58.3 ps on the core-port output `core5_wr_tready` from
  `u_port5/wr_tready`; flat timing misses by 117.9 ps across the boundary.
  `top-r14` missed by 35.4 ps on 9 core inputs, `top-r10` by 153.9 ps on
  499 endpoints (flat 141.7 ps).
- Hold at the top: `top-r16` meets functional and shift hold at every
  corner in sign-off. Flat timing with the partitions' netlists misses
  shift hold by 83.0 ps at SS and 46.8 ps at FF and functional hold by
  13.1 ps at FF, which the partitions' timing views hide from the top's
  repair; `top-r10` read -70.4 ps at SS and -146.0 ps at FF in shift.
- Slew at the top: 35 pins over 320 ps at SS on `top-r16`, core inputs of
  the partitions up to 418.7 ps (`u_port5/wr_tdata[31]`), whose nets cross
  the other row and were repaired on the global route's estimate only.
- Clocks: on `top-r16`, 7 register clock pins slew up to 74.5 ps at TT
  (`u_wr_stage.due_port_q[10][4]`), against 60 ps, on leaf nets that the
  router takes over the signal layers (`top-r14`: 36 pins, 141.2 ps;
  `top-r10`: met). The top's own `mc_clk` skew is 144.6 ps at SS, 120.1 ps
  at TT and 109.7 ps at FF against 100 ps, worse than `top-r10`'s 131.3,
  113.4 and 108.9 ps; over both levels it is 144.6 ps at SS and 110.7 ps at
  FF (`top-r10`: 166.0 and 148.5 ps). The DFI port window, the `cfg_clk`
  insertion (417.9 ps against 420 ps, though later than `top-r10`'s
  406.1 ps) and the `mc_clk` insertion (494.7 ps against 600 ps) are met. The core clocks of ports 1, 3, 5 and 7, which
  cross the other row from the top's pins, reach 389.5 to 448.2 ps against
  350 ps (`top-r14`: up to 395.1 ps).
- The top's static IR drop: the own check reads 8.40% on VDD at the
  partitions' terminals (`top-r16`), where OpenROAD's solver puts each
  partition's power on one node of each of its ten M5 supply pins, so the
  figure overstates the drop there by an amount not measured; the register
  files read 2.78% and the top's cells 1.38%. `signoff`'s power and ir stop
  at the top on the specification's power entry for the 64x64 register
  files, which lie only inside the partitions (`tool:` rows, last tried on
  `top-r16` with signoff 1.6d).
- `signoff`'s sdc check counts the top's core-port budgets from the
  partitions' clock pins, while the specification's 550 ps counts from the
  core clocks' registers about 265 ps behind them (`tool:` rows, last tried
  on `top-r16`; the flat timing check stands in).
- *Sumas-SMC design review*, row T: the boundary of a timing register
  change is not given in DFI cycles. Row U (a head waiting for a row change
  held a credit round open) is mended in commit ed26183.
- Partition and top mutants survive whose change cannot be seen at the
  ports (*Verification figures*, section Mutant survivors).
- The partition comes to about 15,500 cells at the largest accepted
  `STREAMS` (12), against the plan's estimate of 20,000. The top's own
  logic is 50,826 cells on `top-r16`'s final layout, against 18,000.
- The clock ECO scripts `flow/top_clock_eco.tcl` and
  `flow/top_clock_slew.tcl` are outside the flow; they ran on `top-r14` as
  `make top-clock` at commit c0f7b8b and left 183 router markers.

![Top after its ECOs and final stage, top-r16 (cells; wires not drawn)](runs/pictures/smc_top_r16_route.png)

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
the read throughput at 24 layouts, the latency bench and the four-state check,
the partition's flow through placement with its floorplan check, and
`signoff run --early` at both levels. On a clean clone of commit 228f3f5 it
passed in 21.2 minutes with an empty HOME. Other targets:

| Target | What it does |
|---|---|
| `make port-place`, `make top-place` | flow of a level through placement |
| `make port-gds`, `make top-gds` | flow of a level through routing, extraction and GDS |
| `make views` | hand-off views of both levels in `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) |
| `make signoff` | the whole flow, `signoff run` at both levels, the own checks and the scan shift simulation |
| `make own-checks`, `make scan-sim-port`, `make scan-sim-top` | the own target checks and shift simulations on the final databases |
| `make bench`, `make latency`, `make xcheck` | the bench runs, the latency bench and the four-state check outside `signoff` |
| `make throughput` | the read workload at 24 layouts, four processes at a time, with the lowest read-bus figure |
| `make model` | the three Murphi models (outside CI) |
| `make scheduler-loop RTL_DIR=path` | the scheduler alone, synthesized at the slow corner and timed register to register at 1,066.7 ps, with the five worst endpoints (outside CI, `RTL_DIR` defaults to `rtl`) |

Stages take `THREADS` (default 4); the runs in `runs/` name the thread count
they used, since OpenROAD repeats exactly only at a fixed count. Make `build/` a
link to a folder outside the checkout if you want results to survive a fresh
checkout. Every stage reruns when the content of its inputs or settings changes.
