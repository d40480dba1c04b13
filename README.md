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
partition is laid out again on that RTL as `port-r13` (RTL of commit
0bc414b, which later commits leave unchanged at the partition, flow of
`port-r12`, 8 threads). Its whole `signoff run` (commit e0ac932's
configuration) ends SIGNOFF OPEN: every check passes but slack, where
shift-mode hold misses by 1.8 ps at SS and 5.0 ps at FF on descriptor
inputs. The flow's shift-mode hold ECO on that routed database
(`port-r13e`) meets shift hold at every corner in sign-off's timing, with
+3.5 ps at FF. Only sign-off's timing, routing and placement groups have
run on it. The top was laid out to GDS as `top-r12` on the RTL of commit
cd6feaf, before the last change of the credit rounds (commit ed26183), and
its sign-off run without drc, lvs and the function checks ends SIGNOFF
FAIL on routing (227 router markers) and clock slew, with setup -175.4 ps
and hold met but for 2.1 ps in shift at FF (runs/layout.rst). The top on
the RTL of this commit has been placed and globally routed only
(`top-r13`, stopped). The top's figures below are still those of
`top-r10`, on the top RTL of commit e0a0b7b from before the mends, where
`top-r12`'s are given beside them, and hold for that RTL only. RTL freeze
is declared at commit 1c4fa17, with the later changes and their reasons in
*Sumas-SMC plan*, section RTL freeze.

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
5d0430c.

| Target | Limit | Partition `smc_port` | Top `smc_top` |
|---|---|---|---|
| Setup at SS, 5% OCV | met | +0.2 ps (sign-off and own check) | `top-r12` (sign-off): -175.4 ps, 800 endpoints, the pick loop; -153.9 ps, 499 endpoints (`top-r10`, port 0's read return register, `u_rd_return.lane_valid_q[1]` into `g_port[0].data_q[54]`); core-port outputs -33.7 ps (`core5_wr_tready`); flat -153.9 ps, across the boundary -141.7 ps (`core5_desc_data[77]` into the partition's descriptor table) |
| Hold at SS and FF | met | functional +17.5 ps (SS), +11.4 ps (TT), +3.6 ps (FF); shift +14.3 ps (SS), +10.4 ps (TT), +3.5 ps (FF) (sign-off) | `top-r12` (sign-off): functional met at every corner (+2.1 ps at FF), shift -2.1 ps at FF (7 endpoints). `top-r10`: functional -21.8 ps at SS (32 endpoints), -41.7 ps at TT (157), -61.6 ps at FF (616); shift -13.1 ps (SS, 6), -48.2 ps (FF, 246); flat -76.1 ps at FF (functional) and -146.0 ps at FF (shift) |
| DFI read bus busy, eight ports streaming reads | at least 87.5% | | 88.73% at the lowest of 24 layouts (layout 20 of `make throughput`, which the workload run measures, so `bench_dfi_read_busy_pct` reads the same); every layout passes |
| Page-hit latency, head to column command | at most 7 cycles | | read 4, write 5 |
| Starting utilization | 54% / 50% | 53.5% in the outline of the freeze (58.96% final) | 50.0% (51.89% final, `top-r10`) |
| Cells (estimate 20,000 / 18,000 own) | | 15,581 final at STREAMS 12 | 52,851 own, final (`top-r10`, 1,645 of them added by the ECO) |
| SLVT share | at most 35% | 1.82% | 8.10% final (`top-r10`, 820 cells swapped by the ECO) |
| Channels between partitions | at most 12 um | | 10.06 um widest |
| Insertion delay | core_clk 350 ps; mc_clk 600 ps, cfg_clk 420 ps from the top pin | core_clk 315.3 ps, mc_clk 216.9 ps inside (SS) | `top-r10`, flat, final, at SS: mc_clk 589.7 ps, cfg_clk 406.1 ps, core_clk of the south-row partitions 387.5 to 430.1 ps counted from the top's pin (north row 342.0 to 346.8 ps) |
| Skew | 80 ps per core clock; 100 ps over mc_clk of both levels | core_clk 53.9 ps at SS, 42.1 at TT, 35.8 at FF | `top-r10`: mc_clk 166.0 ps at SS and 148.5 ps at FF over both levels (flat, final); 113.4 ps at TT (the level's own clock check) |
| Hold buffers | under 8% of cell area | 2,062 buffers, 6.55% | 7,432 buffers, 7.50% final (`top-r10`, 1,638 of them from the ECO's hold repair, stopped at its area limit) |
| Routing | no violation | sign-off's routing check passes; 2 router markers on a clock net's non-default spacing, which sign-off holds to the LEF's | `top-r12`: 227 router markers after the ECO, sign-off's routing check fails (769 global-route overflow); `top-r10`: none, the ECO's route left no marker and sign-off's routing check passes; 405 global-route overflow; 57 pins over the 320 ps slew limit at SS in sign-off (the eight partitions' `scan_mode` pins up to 1.48 ns, 38 south-row core inputs, 11 top pins) |
| DRC, LVS | clean | pass, pass | `top-r10`: pass, pass (sign-off's deck on 234 of the die's 1,170 windows) |
| Static IR drop | 1% / 2% | 0.87% (sign-off) | `top-r10`: 8.40% on VDD, 8.09% on VSS (own check standing in for sign-off's, which cannot run at the top), at the partitions' terminals, where the solver lumps each partition's current; 2.79% at the register files, 1.67% at the top's cells |
| Scan shift simulation | every chain | 4 of 4 chains pass | 36 of 36 chains pass on `top-r10`'s final netlist |
| Coverage (lines, branches) | 90% | 100%, 99.2% | 100%, 99.8% |
| Mutants caught | 85% all, 70% control | 90%, 75% | 90%, 90% |

Outlines at freeze: partition die 55.080 x 108.000 um, core 52.920 x 105.840 um;
top die 383.076 x 295.110 um, core 380.916 x 292.950 um.

## What is open

- The top on the mended RTL is not laid out cleanly. `top-r12` (RTL of
  commit cd6feaf) reached GDS with 227 router markers at the staging macro
  east of the centre, where global route had most of its 769 overflow, and
  fails sign-off's routing and clock slew (8 scheduler clock pins at
  76.7 ps at TT); its flat timing and IR check have not run. `top-r13`
  (RTL of commit ed26183) puts a return macro at each end of the centre,
  which took the overflow to 421, but its netlist placed at -358.1 ps, and
  at -438.2 ps on `top-r12`'s floorplan, against -90.2 ps for `top-r12`,
  because placement split the scheduler between the west and east strips.
  Placement now holds the scheduler in a region at the centre of the
  south band (`top-r14` trials), which placed the same netlist at -0.5 ps,
  with five times `top-r13`'s overflow in the global route estimate at
  placement (4,596 against 915). That pass has not gone beyond placement.
- `make signoff` has not run through both levels in one invocation. Its
  parts have run: the partition's flow and whole sign-off (`port-r13`), and
  for the top the flow to GDS, the whole `signoff run`, `make own-checks`
  and `make scan-sim-top` on `top-r10`, before the RTL mends.
- Setup at the top: `top-r12` misses by 175.4 ps on 800 endpoints in the
  pick loop, and core-port outputs by 62.5 ps (`core1_rd_tdata[19]`).
  `top-r10` missed by 153.9 ps on 499 endpoints.
  Placement keeps the scheduler and the command generator mostly in the
  east strip, the read return's output registers of the north-row ports
  beside their partitions, and their lane multiplexers elsewhere, so the
  worst paths cross the die up to three times. Holding the read return's
  registers in the south band took the pick loop from -0.9 ps to -287.9 ps
  at placement (runs/layout.rst), so the scheduler must be placed first.
  Core-port outputs miss by 33.7 ps (`core5_wr_tready`), and flat timing by
  141.7 ps across the boundary into port 5's descriptor table. The mended
  scheduler is longer in the pick loop: the top RTL of commit 1d2e8f4 placed
  at -18.8 ps and the mended one at -90.2 ps with the same flow.
- Hold at the top: `top-r12` meets functional hold at every corner and
  misses shift hold by 2.1 ps at FF on 7 endpoints. `top-r10` missed at every corner and in both modes
  (functional -21.8 ps at SS, -61.6 ps at FF; shift -13.1 ps at SS,
  -48.2 ps at FF). The ECO's hold repair stopped at its area limit after
  1,638 buffers (7.50% of the cell area) with 1,040 endpoints found. The
  worst at SS crosses from the register block's `cfg_clk` registers to the
  command generator's copies on `mc_clk`. Flat timing adds shift-mode hold
  from the partitions' write data outputs into the write staging registers
  (-146.0 ps at FF), which the partitions' functional timing views hide
  from the top's shift-mode repair.
- Slew at the top: 60 pins over 320 ps at SS on `top-r12` (57 on `top-r10`). The flow now
  buffers `scan_mode` and repairs the top to the limit before the SDC is
  read (commit 66eed52); 38 south-row core inputs reach up to 443 ps after
  detailed routing, having been repaired on the global route's estimate.
- Clocks: `mc_clk` skew over both levels is 166.0 ps at SS against 100 ps
  (`top-r10`), from port 2's write data registers to port 6's write FIFO
  macro.
- The top's static IR drop: the own check reads 8.40% on VDD at the
  partitions' terminals (`top-r10`), where OpenROAD's solver puts each
  partition's power on one node of each of its ten M5 supply pins, so the
  figure overstates the drop there by an amount not measured; the register
  files read 2.79% and the top's cells 1.67%. `signoff`'s power and ir stop
  at the top on the specification's power entry for the 64x64 register
  files, which lie only inside the partitions (`tool:` rows, last tried on
  `top-r12` with signoff 1.6d).
- `signoff`'s sdc check counts the top's core-port budgets from the
  partitions' clock pins, while the specification's 550 ps counts from the
  core clocks' registers about 265 ps behind them (`tool:` rows, last tried
  on `top-r12`; the flat timing check stands in).
- *Sumas-SMC design review*, row T: the boundary of a timing register
  change is not given in DFI cycles. Row U (a head waiting for a row change
  held a credit round open) is mended in commit ed26183.
- Partition and top mutants survive whose change cannot be seen at the
  ports (*Verification figures*, section Mutant survivors).
- The partition comes to about 15,500 cells at the largest accepted
  `STREAMS` (12), against the plan's estimate of 20,000. The top's own
  logic is 52,851 cells after `top-r10`'s ECO, against 18,000.

![Top after its ECO and final stage, top-r10 (cells; wires not drawn)](runs/pictures/smc_top_r10_route.png)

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
`signoff run --early` at both levels. On a clean clone of commit 5d0430c it
passed in 21.7 minutes with an empty HOME; later commits change only
documents. Other targets:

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
