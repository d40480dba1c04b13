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
them. The partition on that RTL (`port-r13e`) ends its whole `signoff run`
with SIGNOFF PASS. The top on the RTL of this commit (`top-r14`, with the
scheduler held in the south-east corner) reached GDS, and its sign-off run
without drc and the function checks ends SIGNOFF FAIL: setup misses by
35.4 ps at SS on 9 core inputs into the partitions, functional hold by
31.9 ps at FF on 8 endpoints, clock slew by 81.2 ps at TT on 36 register
clock pins, and the DFI port registers' clock arrival by 27.6 ps against
the 53.3 ps limit on 186 of them, while the pick loop, the core-port
outputs, routing and LVS pass. The flow's clock ECO stage (`8_clock`,
added for those three misses) ran twice on that layout and left 232 and
then 183 router markers, so the final stage does not take it yet and it
has not been signed off (runs/layout.rst). The top's figures below are
`top-r14`'s where they were measured, with `top-r10`'s (the top RTL of commit e0a0b7b, before the
mends) beside them and where `top-r14` has no figure.
RTL freeze is declared at commit 1c4fa17, with the later changes
and their reasons in *Sumas-SMC plan*, section RTL freeze.

## Targets and results

Partition figures come from `port-r13e`: `port-r13` (the RTL of commit
0bc414b and the flow of commit 882fcac, at 8 threads) through the
shift-mode hold stage of commit fb6fad3 at 4 threads, from its whole
`signoff run --record` at commit 18b5040 (build/signoff/smc_port, recorded
in `runs/signoff.csv`, SIGNOFF PASS) and the own checks on the same
database. Its bench, coverage and mutant figures are from that run. Top figures come from `top-r10`: the
top RTL of commit e0a0b7b and `port-r12`'s views, the flow and constraints
of commit cb4eab9, at 8 threads to global route and 14 threads from the
detailed route on (see *From placement to layout*), timed in its whole
`signoff run --record` at commit 738f47c and measured by `make own-checks`
on the same database. The top's read throughput figure is from the RTL and
bench of commit ef2cd4c (`make throughput`), its latency figures from
commit 55c7a0e (`make latency`), its coverage and mutant figures from the `signoff run --only
lock,design,bench,mutants,coverage` of CI on a clean clone of commit
60a5d8e. `top-r14`'s figures come from the RTL of commit 04a431a, the flow
and constraints of commit 37a92ff and `port-r13e`'s views, at 10 threads
from placement on, from its `signoff run` without drc and the function
checks (build/signoff/smc_top.r14, configuration of commit 37a92ff), and
from `make own-checks` and `make scan-sim-top` at commit 56db7c1 on the
same database.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | +0.2 ps (sign-off and own check) | `top-r14` (sign-off): -35.4 ps, 9 endpoints, all core inputs into the partitions (`core3_wr_tdata[2]` into `u_port3/wr_tdata[2]`); core-port outputs +0.5 ps; the pick loop met. `top-r12` (sign-off): -175.4 ps, 800 endpoints, the pick loop. `top-r10`: -153.9 ps, 499 endpoints (port 0's read return register, `u_rd_return.lane_valid_q[1]` into `g_port[0].data_q[54]`); core-port outputs -33.7 ps (`core5_wr_tready`); flat -153.9 ps, across the boundary -141.7 ps (`core5_desc_data[77]` into the partition's descriptor table) |
| Hold at SS and FF | met | functional +17.5 ps (SS), +11.4 ps (TT), +3.6 ps (FF); shift +14.3 ps (SS), +10.4 ps (TT), +3.5 ps (FF) (sign-off) | `top-r14` (sign-off): functional +27.4 ps (SS), +5.5 ps (TT), -31.9 ps (FF, 8 endpoints); shift +24.5 ps (SS), +12.7 ps (TT), +5.0 ps (FF). `top-r12` (sign-off): functional met at every corner (+2.1 ps at FF), shift -2.1 ps at FF (7 endpoints). `top-r10`: functional -21.8 ps at SS (32 endpoints), -41.7 ps at TT (157), -61.6 ps at FF (616); shift -13.1 ps (SS, 6), -48.2 ps (FF, 246); flat -76.1 ps at FF (functional) and -146.0 ps at FF (shift) |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 88.73% at the lowest of 24 layouts (layout 20 of `make throughput`, which the workload run measures, so `bench_dfi_read_busy_pct` reads the same); every layout passes |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.5% in the outline of the freeze (58.96% final) | 50.0% (51.67% final, `top-r14`) |
| Cells (estimate 20,000 / 18,000 own) | | 15,581 final at STREAMS 12 | 51,398 own, final (`top-r14`) |
| SLVT share | at most 35% | 1.82% | 3.03% final (`top-r14`, 307 cells swapped by the ECO among them) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 315.3 ps, mc_clk 216.9 ps inside (SS) | `top-r14`, flat, final, at SS: mc_clk 533.6 ps, cfg_clk 446.7 ps (`u_regs.write_address_q[0]`), core_clk of ports 1, 3, 5 and 7 380.7 to 395.1 ps counted from the top's pin (ports 0, 2, 4 and 6 328.6 to 333.6 ps) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 53.9 ps at SS, 42.1 at TT, 35.8 at FF | `top-r14` (sign-off): DFI port registers up to 80.9 ps after the mean `mc_clk` arrival at SS, against sign-off's 53.3 ps (186 of 537); clock slew at TT up to 141.2 ps on 36 register clock pins, against 60 ps. `top-r14` (own checks): mc_clk 161.4 ps at SS and 153.5 ps at FF over both levels (flat, final), 147.0 ps at SS at the top alone. `top-r10`: mc_clk 166.0 ps at SS and 148.5 ps at FF over both levels (flat, final); 113.4 ps at TT (the level's own clock check) |
| Hold buffers | under 8% of cell area | 2,062 buffers, 6.55% | `top-r14`: 6,710 buffers, 7.00% final. 7,432 buffers, 7.50% final (`top-r10`, 1,638 of them from the ECO's hold repair, stopped at its area limit) |
| Routing | no violation | sign-off's routing check passes; 2 router markers on a clock net's non-default spacing, which sign-off holds to the LEF's | `top-r14`: sign-off's routing check passes (the flow's route left 3 markers, which sign-off's rules do not count), 461 global-route overflow; 22 pins over the 320 ps slew limit at SS in sign-off (core inputs of the partitions, up to 423.1 ps). `top-r12`: 227 router markers after the ECO, sign-off's routing check fails (769 global-route overflow); `top-r10`: none, the ECO's route left no marker and sign-off's routing check passes; 405 global-route overflow; 57 pins over the 320 ps slew limit at SS in sign-off (the eight partitions' `scan_mode` pins up to 1.48 ns, 38 south-row core inputs, 11 top pins) |
| DRC, LVS | clean | pass, pass | `top-r14`: drc not run, LVS pass. `top-r10`: pass, pass (sign-off's deck on 234 of the die's 1,170 windows) |
| Static IR drop | 1% / 2% | 0.87% (sign-off) | `top-r14`: 8.40% on VDD, 8.09% on VSS (own check standing in for sign-off's, which cannot run at the top), at the partitions' terminals, where the solver lumps each partition's current; 2.77% at the register files, 1.32% at the top's cells |
| Scan shift simulation | every chain | 4 of 4 chains pass | 36 of 36 chains pass on `top-r14`'s final netlist |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.6% |
| Mutants caught | 85% all, 70% control | 90%, 75% | 90%, 90% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- The top on the mended RTL has no whole sign-off run. `top-r14` (RTL of
  commit 04a431a, `port-r13e`'s views) reached GDS and ran sign-off
  without drc and the function checks, the own checks and the scan shift
  simulation. Its misses are listed below and in `signoff/pending`.
- The clock ECO stage `8_clock` (`make top-clock`, flow/top_clock_eco.tcl)
  is meant for `top-r14`'s port skew, clock slew and hold misses. In its
  second run it moved 194 port registers ahead of their delay chains, hung
  8 clock gates one or two levels higher, split 6 slow leaves and added
  395 hold buffers, and its route stopped on a scan enable pin without an
  access point (`DRT-1231`), routed that net again and left 183 markers,
  91 of them among the DFI read capture registers at the south edge. By
  the stage's own estimate the gates that it hung highest bring their
  registers 18 to 39 ps ahead of the other capture registers; where its
  hold buffers stand has not been checked. The final stage reads the
  shift-mode ECO until this stage routes clean.
- `make signoff` has not run through both levels in one invocation. Its
  parts have run: the partition's flow and whole sign-off (`port-r13e`), and
  for the top the flow to GDS, the whole `signoff run`, `make own-checks`
  and `make scan-sim-top` on `top-r10`, before the RTL mends.
- Setup at the top: `top-r14` misses by 35.4 ps at SS (TNS -50.1 ps) on 9
  core inputs into the partitions, whose nets cross the other row and slew
  up to 423.1 ps at the partitions' pins; the pick loop and the core-port
  outputs meet. `top-r12` missed by 175.4 ps on 800 endpoints in the pick
  loop, which placement split between the south band and the east strip.
  `top-r10` missed by 153.9 ps on 499 endpoints, and flat timing by
  141.7 ps across the boundary into port 5's descriptor table.
- Hold at the top: `top-r14` misses functional hold by 31.9 ps at FF on 8
  endpoints (`u_port2/mem_wr_data[18]` into the write staging registers),
  which the functional ECO did not see again after it routed every signal
  net, and meets shift hold at every corner. `top-r12` met functional hold
  at every corner and missed shift hold by 2.1 ps at FF on 7 endpoints. `top-r10` missed at every corner and in both modes
  (functional -21.8 ps at SS, -61.6 ps at FF; shift -13.1 ps at SS,
  -48.2 ps at FF). The ECO's hold repair stopped at its area limit after
  1,638 buffers (7.50% of the cell area) with 1,040 endpoints found. The
  worst at SS crosses from the register block's `cfg_clk` registers to the
  command generator's copies on `mc_clk`. Flat timing adds shift-mode hold
  from the partitions' write data outputs into the write staging registers
  (-146.0 ps at FF), which the partitions' functional timing views hide
  from the top's shift-mode repair.
- Slew at the top: 22 pins over 320 ps at SS on `top-r14` (60 on `top-r12`, 57 on `top-r10`). The flow now
  buffers `scan_mode` and repairs the top to the limit before the SDC is
  read (commit 66eed52); 38 south-row core inputs reach up to 443 ps after
  detailed routing, having been repaired on the global route's estimate.
- Clocks: on `top-r14`, 186 DFI port registers arrive up to 80.9 ps after
  the mean `mc_clk` arrival at SS, against sign-off's 53.3 ps, since the
  tree and the functional ECO balanced them to their own mean, and 36
  register clock pins slew up to 141.2 ps at TT on six leaves routed over
  M2 to M4, against 60 ps. `mc_clk` skew over both levels is 166.0 ps at SS
  against 100 ps (`top-r10`), from port 2's write data registers to port
  6's write FIFO macro.
- The top's static IR drop: the own check reads 8.40% on VDD at the
  partitions' terminals (`top-r10`), where OpenROAD's solver puts each
  partition's power on one node of each of its ten M5 supply pins, so the
  figure overstates the drop there by an amount not measured; the register
  files read 2.79% and the top's cells 1.67%. `signoff`'s power and ir stop
  at the top on the specification's power entry for the 64x64 register
  files, which lie only inside the partitions (`tool:` rows, last tried on
  `top-r14` with signoff 1.6d).
- `signoff`'s sdc check counts the top's core-port budgets from the
  partitions' clock pins, while the specification's 550 ps counts from the
  core clocks' registers about 265 ps behind them (`tool:` rows, last tried
  on `top-r14`; the flat timing check stands in).
- *Sumas-SMC design review*, row T: the boundary of a timing register
  change is not given in DFI cycles. Row U (a head waiting for a row change
  held a credit round open) is mended in commit ed26183.
- Partition and top mutants survive whose change cannot be seen at the
  ports (*Verification figures*, section Mutant survivors).
- The partition comes to about 15,500 cells at the largest accepted
  `STREAMS` (12), against the plan's estimate of 20,000. The top's own
  logic is 52,851 cells after `top-r10`'s ECO, against 18,000.

![Top after its ECOs and final stage, top-r14 (cells; wires not drawn)](runs/pictures/smc_top_r14_route.png)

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
`signoff run --early` at both levels. On a clean clone of commit 60a5d8e it
passed in 20.9 minutes with an empty HOME. Other targets:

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
