From placement to layout
========================

These runs took both levels from placement through clock tree synthesis, scan
stitching, timing repair, global and detailed routing to GDS. Each decided a
change to the flow or the floorplan, listed below with the tool's own lines
and the figures before and after. Timing before extraction uses placement or
global-route parasitics and is an estimate.

Partition clock tree
--------------------

OpenROAD's tree builder gave the 20 clock gates of ``core_clk`` a tree of their
own, three buffers deep, built three more levels below each gate and then
delayed the register tree by five to seven buffers to match::

   [INFO CTS-0011]  Clock net "core_clock" for macros has 20 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 7 delay buffers

The ``core_clk`` sinks then lay at 421 to 433 ps (register tree) and 380 to 405
ps (gated branches), over the specification's 350 ps. The register-file clock
pins, each 25 fF, hung on leaves of about 20 flops, reached 416 ps. The flow now
drives the gates from one BUFx16f at the root, rebuilds each gated branch as one
level of leaf buffers, takes the delay chains out and gives each register-file
clock pin a BUFx8 of its own (*Sumas-SMC plan*, section Clock trees).

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement parasitics)
     - Register tree (ps)
     - Gated branches (ps)
     - Register-file pins (ps)
   * - tree builder alone
     - 421 to 433
     - 380 to 405
     - up to 416
   * - changed tree, ICGx2 gates
     - 310 to 322
     - 301 to 420
     - about 300
   * - changed tree, strong gates on gates of more than one leaf
     - 310 to 322
     - 295 to 352
     - about 300

The strongest gate cell (ICGx8DC) has a 108 to 163 ps enable setup against 58 to
110 ps for ICGx2 to ICGx5, which put the ``rd_tready`` path into the read
output gate at -46 ps, so the flow uses ICGx5.

Scan stitching and hold
-----------------------

The chains were first stitched on the placed design in placement order. After
the tree, hold repair in the functional mode then stopped::

   [INFO RSZ-0046] Found 1540 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3013 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the endpoints were scan inputs, because neighbours in a chain sat on
different leaves of the tree. The chains are now stitched after the tree, leaf
by leaf, and hold is repaired with a 5 ps margin instead of 15 ps.

.. list-table::
   :header-rows: 1

   * - Partition
     - Hold buffers, functional mode
     - Hold buffers, shift
   * - stitched in placement order, 15 ps margin
     - 3,013 and stopped (RSZ-0060)
     - not reached
   * - stitched leaf by leaf, 5 ps margin
     - 735 to 1,395
     - 104

Partition routing
-----------------

The first global route of the partition left 155 overflowing edges, all
between x = 0 and 10 um beside the write FIFO macros::

   M2              113641         46533           40.95%             1 /  0 / 79
   [ERROR GRT-0116] Global routing finished with congestion.

The scan pins stood on the west edge behind those macros, so their nets had to
cross the macros' obstruction. With the pins moved north of the macros, global
routing finished with no overflow (design review row L).

Detailed routing then stopped on nets at the pins of the two write FIFO macros,
which are mirrored::

   [ERROR DRT-0255] Maze Route cannot find path of net u_wr_fifo.g_macro\[1\].u_sram.read_data\[18\] ...

The floorplan placed the macros at whole micrometres, which left their M4 pins
off the routing tracks. The macros are now placed with ``place_macro``, which
moves each by less than a track so that its pins lie on tracks (the write FIFO
macros moved by 0.042 um).

Top clock entry
---------------

Timing-driven global placement buffered the long nets from the ``mc_clk`` and
``cfg_clk`` pins to their clock muxes, placed the muxes at the middle of the
die, and cloned the ``cfg_clk`` mux. The top's own ``mc_clk`` flops then lay at
about 700 ps::

   2   46.6  197.0  102.8  102.8 ^ mc_clk (in)
   1   15.1   28.6   32.6  135.5 ^ wire20034/Y (BUFx12f_ASAP7_75t_SL)
   1   21.5   21.1   37.3  172.8 ^ wire20033/Y (BUFx12f_ASAP7_75t_SL)
   3   20.3  179.2  131.5  304.3 ^ _47532_/Y (AO21x2_ASAP7_75t_R)

Removing those cells before the tree did not hold, because the tree builder
puts them back. Placement now stands each clock mux beside its pin, fixed, and
marks it and its nets so that placement and repair leave them alone.

Top routing estimate
--------------------

A global route of the placed top, before the tree, overflowed on 10,224 edges,
nearly all horizontal, in the horizontal channel between the partition rows and
over the partitions near it, and in the south band at x = 140 to 160 um. The
nets there are the top's per-port read return registers and the partitions'
memory-side pins. Holding back only 5% of M6 and M7, which carry the
feedthroughs over the partitions, left 4,959. The top's placement density is
now 0.45 instead of 0.65, so that its own cells move out of the channels into
the bands.

.. list-table::
   :header-rows: 1

   * - Global route of the placed top (three rip-up rounds)
     - M2
     - M4
     - M6
     - Total overflow
   * - 25% held back on every layer
     - 1,941
     - 3,660
     - 4,508
     - 10,224
   * - 5% held back on M6 and M7
     - 803
     - 1,743
     - 2,399
     - 4,959
   * - as above, 15% on M2 to M5
     - 590
     - 1,745
     - 1,670
     - 4,014

Partition, first routed run (``port-r1``)
-----------------------------------------

Detailed routing stopped at two markers after five rounds, which took 10 and
more minutes each beyond the fourth, so the flow stops after five. The first
fill attempt failed because rows beside LVT cells need LVT fill::

   [ERROR DPL-0050] No fillers found for LVTN.

The fill list now offers each flavour. Figures of the routed partition, from
``signoff run`` and the own checks, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-r1``
   * - setup, func, SS
     - -30.3 ps, 41 endpoints, -458 ps in all
   * - hold, func, SS / FF
     - +14.3 ps / +1.5 ps
   * - hold, shift, SS / TT / FF
     - -31.7 / -16.0 / -10.8 ps, from ``scan_in[0]`` to its first SI pin
   * - hold buffers
     - 1,820 (1,536 functional and 125 shift at repair, the rest at global route), 133.5 um2, 5.91% of cell area
   * - ``core_clk`` insertion and skew, SS
     - 289.2 ps, 92.8 ps (TT 206.1 / 64.7, FF 165.1 / 52.0)
   * - ``mc_clk`` insertion and skew inside, SS
     - 245.0 ps, 53.4 ps
   * - utilization, final
     - 58.76% (54.0% at the floorplan)
   * - SLVT share
     - 2.92% of 15,885 cells
   * - router markers
     - 2 shorts (VDD to VSS on M1, VDD to ``scan_en`` on M3), 1 spacing (VSS to ``scan_en`` on M3)
   * - scan shift simulation
     - 4 of 4 chains pass (1,264, 1,265, 191 and 192 flops)

The slew failures come from ``scan_en``, which drives every scan flop's SE pin
unbuffered (62 ns at SS), since repair takes it as a constant under the case
analysis of both modes. ``scan_in[0]`` and ``scan_in[3]`` had no input buffer
when the chains were stitched, so they reach their first SI pins directly, which
fails the port-buffer rule and shift hold. Both are for the next pass, together
with the scan ports' delays in the functional SDC and a timing ECO on the routed
layout. ``signoff/pending`` lists every miss.

The first whole run also failed structure (16 descriptor and write-stream
inputs that the design does not read) and crossings (469 crossings with no
entry). The configuration now lists the unread bits with their reason and five
crossing entries, and ``signoff run --only crossings,structure`` then passed.
Two rounds were needed, because the stages behind each pointer synchronizer are
cleared by ``core_down`` and ``run``, which go under ``gated_by``::

   fail synchroniser/u_wr_fifo.u_write_pointer.gray: ... logic between stage 1
   (u_rd_fifo.u_write_sync.u_sync.stage1[7]) and u_rd_fifo.u_write_sync.binary_value[7]
   takes core_down (a clear or an enable goes under gated_by)

The ``core_clk`` mux, which placement stood in the core's top row beside its
pin, has its VDD and VSS pins cut off from the rails there, which fails the grid
check and gives LVS two opens.

Top, first pass (``top-r1``)
----------------------------

The top was placed with partition views written from the partition's
global-route database, so that it could start before the partition's final
stage. The tree and repair stages then read the final views. After the tree the
top's ``mc_clk`` flops lay at 491 to 625 ps, the register-file clock pins at 577
to 657 ps, and ``cfg_clk``, raised to just under ``mc_clk``, at 518 to 554 ps,
over its 420 ps cap (SS, estimated parasitics). Hold repair at both corners then
stopped::

   [INFO RSZ-0032] Inserted 10875 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoints at FF were the core-side inputs of every partition
(128 endpoints a port on ``wr_tdata`` alone), the write staging and read return
registers, and ``dfi_rddata``. The core ports' budgets count from a clock
arrival that leaves out the partitions' own trees, while the partitions' timing
views check their inputs against those trees, so every core-side input asks for
about 150 ps of padding. The top's ``mc_clk`` tree is also about 170 ps slower
than the plan's 430 ps, which pushes ``cfg_clk`` over its cap once the two are
balanced. Both are for the next pass.

Partition, second pass (``port-r2``, to global route)
-----------------------------------------------------

The flow then changed in four places for the misses of ``port-r1``: placement
stands each clock mux a row inside the core, the repair stage buffers
``scan_en`` on the Liberty limits with the clock nets kept out, the stitch adds
an input buffer to a scan input that had none, and the functional SDC times each
chain's scan ports on the clock of its flops (``smc_port.toml`` gives their
budgets in both modes). A run with these changes (7 threads) reached global
routing. It also tried gated leaves of at most 16 flops against the clock-slew
miss, which the flow did not keep, because the tree stage's own estimate then
put the read FIFO's gated flops at 432 ps against 393 ps:

.. list-table::
   :header-rows: 1

   * - Stage (estimated parasitics)
     - ``port-r1``
     - ``port-r2``
   * - repair: setup after, hold buffers (func, shift)
     - -17.9 ps, 1,536, 125
     - -23.6 ps, 1,444, 294
   * - ``scan_en`` buffers
     - none
     - 32 in 2 nets (RSZ-0038)
   * - global route: setup before and after repair, hold
     - -97.5 / -27.2 ps, +8.1 ps
     - -52.4 / -23.0 ps, +8.5 ps
   * - global-route overflow
     - 0
     - 0

Detailed routing of ``port-r2`` was not finished, so none of its figures after
global route exist.

Partition, third pass (``port-r3``, routed)
-------------------------------------------

``port-r3`` ran the flow of ``port-r2`` with gated leaves of at most 32 flops
over at most 24 um (x plus y), and a timing ECO stage on the routed layout, to
GDS at 8 threads (53.6 minutes). A sign-off of the layout checks
(``--only structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
showed that the clock slew, the port buffers, the scan ports' delays in both
modes and the workload's core clock period now pass, and it found four new
causes:

* The ECO stage extracted parasitics and then wrote its database, and
  extraction drops the router's patches (7,479 ``Min_Area`` markers on M2 and
  about 2,000 more of other rules)::

     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

  The routed layout is now extracted in a session of its own.
* The ``mc_clk`` mux still had its rails cut off (grid, LVS). Placement set its
  row's orientation after its location, and ``setOrient`` moves the cell's
  origin, so it landed in the core's first row with the second row's
  orientation. The orientation now goes first.
* ``scan_en`` still reached 324 SE pins at 436 ps (limit 320 ps at SS), since
  it was buffered on the placement estimate. Its buffering now keeps 30% slew
  margin.
* Setup missed by 28.4 ps on 257 endpoints, all from ``desc_valid`` through
  the descriptor table's load enable, about 80 flops a stream. Swapping every
  cell of the failing paths to SLVT (523 cells) gained nothing, because the
  worst paths were SLVT already. The RTL now loads the table on the registered
  ready alone (design review row O).

Shift hold missed by 5.7 ps at SS on eight functional inputs. The shift-mode
hold repair now keeps a 10 ps margin.

Partition, fourth pass (``port-r4``, routed)
--------------------------------------------

``port-r4`` is the RTL of commit 0f04655 (read turn's end per stream, table
loaded on ready) and the flow of ``port-r3`` with the fixes above except the
mux orientation, at 6 threads (50.9 minutes to GDS). The partition grew to
55.080 x 108.000 um. Routed setup at SS (OpenSTA on the final netlist and
extracted parasitics) fails on one endpoint only::

   u_rd_fifo.u_out_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)  996.51 1029.61  -33.09 (VIOLATED)
   u_desc_table.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1148.14 1145.10    3.04 (MET)

``rd_tready`` reaches the enable of the read FIFO's output-beat clock gate,
which is clocked from the root about 150 ps ahead of the port registers
(design review row N). The ECO stage found nothing to swap on it. The grid and
LVS still failed at the ``mc_clk`` mux, as described under ``port-r3``, which
``port-r5`` reruns from placement.

Partition, fifth pass (``port-r5``, routed and signed off whole)
---------------------------------------------------------------

``port-r5`` is the RTL and flow of commit ec515e6, which stands each clock mux
in its row with the row's orientation, at 6 threads (46.9 minutes to GDS). Its
copy of ``repair.tcl`` differs from the committed one in one comment line. Its
whole ``signoff run`` (recorded in ``signoff.csv``) fails only on the rows of
``signoff/pending``. Grid, LVS, static IR drop, clock slew, the scan ports'
delays, DRC, gate simulation, equivalence and crossings pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-r1``
     - ``port-r5``
   * - setup, func, SS
     - -30.3 ps, 41 endpoints
     - -23.5 ps, 2 endpoints (``rd_tready`` into a clock gate)
   * - hold, func, SS / FF
     - +14.3 / +1.5 ps
     - +15.5 / +3.4 ps
   * - hold, shift, SS
     - -31.7 ps
     - -7.0 ps, 2 endpoints
   * - ``core_clk`` insertion and skew, SS
     - 289.2 ps, 92.8 ps
     - 327.3 ps, 54.0 ps
   * - ``mc_clk`` insertion and skew inside, SS
     - 245.0 ps, 53.4 ps
     - 216.6 ps, 33.1 ps
   * - hold buffers
     - 1,820, 5.91%
     - 1,885, 6.17%
   * - utilization, final
     - 58.76%
     - 57.91%
   * - SLVT share
     - 2.92%
     - 1.61% of 15,504 cells
   * - ``scan_en`` slew over 320 ps
     - 2,933 pins (62 ns)
     - 53 pins (400 ps)
   * - router markers
     - 2 shorts, 1 spacing
     - 1 spacing
   * - grid, LVS, IR drop
     - fail, fail, not judged
     - pass, pass, pass
   * - scan shift simulation
     - 4 of 4 chains
     - 4 of 4 chains

``port-r4``'s and ``port-r5``'s mean ``core_clk`` arrival at the registers
differ by 46 ps at SS (219.7 and 266.1 ps) on the same RTL, from the tree's
clusters on two placements.

Top, second pass (``top-r2``, to global route)
-----------------------------------------------

``top-r2`` ran the RTL of commit 1c4fa17 at 8 threads. Placement, the tree
and repair read the views of ``port-r4``. Global routing started after the
partition was replaced by ``port-r5``, whose LEF differs only in the
obstruction's width (54.515 against 54.533 um) and whose views change the
partitions' ``core_clk`` arrival as above. The flow's digests would rerun the
top from its tree on the new views, which this session had no time for.

The tree stage replaced the builder's chain to the middle of the die by a trunk
of four BUFx16f over 254 um, drove the 22 clock gates from 12 buffers at its
end, and rebuilt the gated branches with 545 leaves (estimates at SS)::

   Clock: mc_clk mean at top flops 449.9 ps, at partition flops 447.9 ps
   Clock: cfg_clk mean 391.2 ps, latest 406.7 ps, against 439.9 ps

``top-r1``'s top flops were at 491 to 625 ps and ``cfg_clk`` at 518 to 554 ps.
A trial of the same flow on an earlier placement put the top's flops at 346 to
540 ps (5th to 95th percentile 360 to 500 ps) and the register files at 471 to
561 ps. Repair then ran to its end, where ``top-r1``'s had stopped::

   Setup before repair: WNS -204.3 ps, hold -114.7 ps
   Setup after repair: WNS -124.2 ps
   [INFO RSZ-0032] Inserted 5514 hold buffers.
   Hold after repair: WNS 5.0 ps, setup -124.2 ps

The hold buffers are 6.28% of the top's cell area. The setup miss is the
scheduler's pick loop (``hit`` to ``open_row``, about 25 levels), which met
timing at placement with ideal clocks (-9.3 ps) and lost about 80 ps to the
flops' clock-to-output with real clock slew and to the tree's skew between the
loop's flops.

Global routing then ran its 20 rip-up rounds, each slower than the last (one
to seven minutes), began another 20 with the clock nets' non-default rules
relaxed (GRT-0273), and was stopped after 80 minutes. A global route of the
same repaired database with two rip-up rounds and congestion allowed gave the
estimate below. The congested cells lie at y = 100 to 200 um, around the
horizontal channel between the rows, and at x = 120 to 200 um, in the middle
columns, with more in the north and south bands::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1628828        243225           14.93%             7 /  0 / 1267
   M4             1554348        215501           13.86%             6 /  0 / 2103
   M6             1801161        390317           21.67%             6 /  0 / 4479
   Total         10863975       1973436           18.16%            22 /  5 / 7874

The picture (the repaired top, before global routing) shows the cause: the
top's own cells crowd
the 10 um channels between the partitions and the band north of them, where
the partitions' pins are, while the strips west and east of the array, 65 um
wide each, stay nearly empty. Every channel carries both those cells' wires
and the feedthroughs. A trial placement with hard placement blockages over the ten channel
segments between the partitions moved the cells out of the channels, but
legalization then failed on 138 repair buffers (``place*``) that global
placement had left in the blocked channels::

   [ERROR DPL-0036] Detailed placement failed.

A second trial legalized with a window of 2,000 by 400 um, which moved those
buffers far from their nets: setup read -2,222.8 ps before repair and
-1,322.1 ps after it, and the final placement check failed on the tap cells
in the blocked channels (DPL-0033). The blockages are therefore not in the
flow, and neither trial reached global routing. The next pass needs the repair
buffers kept out of the channels while global placement runs, the channels'
tap cells left out of the blockages, and the top's middle-column logic spread
toward the strips.

.. image:: pictures/smc_top_place.png

Partition, sixth and seventh passes (``port-r6``, ``port-r7``)
---------------------------------------------------------------

``port-r6`` reran ``port-r5`` from its scan stitching at 6 threads with three
fixes for its open rows: the stitch gives a scan output its own port buffer
where placement gave it none, the shift-mode hold repair keeps 25 ps instead
of 10 ps (routing took 17 ps from those paths in ``port-r5``), and the global
route stage rebuilds the ``scan_en`` buffer tree on the routed estimate before
the constraints are read, so that it works to the Liberty limits alone. The
database through the clock tree was the same as ``port-r5``'s.

Global routing then stopped on one gcell at the pin-dense north-west corner,
where the scan pins of the west edge meet the write stream's pins of the north
edge::

   violation type: Vertical congestion
   comment: capacity:21 usage:22 overflow:1
   bbox = (3.4200, 99.1800) - (3.9900, 99.7500) on Layer -
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

With 18% held back instead of 25%, global routing passed, but detailed
routing left 45 markers after its five rounds, all within 5 to 7 um of the
west edge and 99 to 104 um up (15 shorts, 9 spacing, 10 end-of-line keep-out,
8 cut spacing), and sign-off's LVS found 10 shorts there. The lower
adjustment let the global route pack that corner tighter than the detailed
router could finish. ``port-r7`` therefore returns to 25% and lets global
routing go on with the overflow that its rounds leave, which the detailed
router and sign-off's routing check then judge. It reran ``port-r6`` from
global routing at 4 threads. One gcell of overflow was left, and detailed
routing ended with 9 markers, 4 of them shorts, in the same corner. Setup came
to -38.9 ps on 3 endpoints (-23.5 ps in ``port-r5``) and hold to +7.7 ps.

The corner had filled because the larger shift-mode hold margin had bought
far more buffers than the two failing endpoints needed. Most of them sit on
the chains' links between neighbouring flops, whose hold slack lies between
10 and 25 ps, and on the functional inputs::

   port-r5, margin 10 ps:  [INFO RSZ-0032] Inserted 535 hold buffers.
   port-r7, margin 25 ps:  [INFO RSZ-0032] Inserted 1985 hold buffers.

The top's shift-mode repair in ``top-r3`` likewise inserted 855 hold buffers
at 25 ps, against 11 at 10 ps in ``top-r2``. The margin is back at 10 ps, so
the shift-mode hold miss of ``port-r5`` stays open.

``port-r8`` reran the partition from its scan stitching with the margin of
10 ps and the other fixes above, at 6 threads, with the flow of commit c74cb39
(its global route stage ran before the lines for the top's clock rules were
added, which the partition does not reach). Global routing ended with no
overflow and detailed routing with no marker. Its whole ``signoff run``
(recorded in ``signoff.csv``) passes 25 checks and leaves only slack open, on
the rows of ``signoff/pending``. The port buffer of the scan output, the
``scan_en`` slew and routing now pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-r5``
     - ``port-r8``
   * - setup, func, SS
     - -23.5 ps, 2 endpoints
     - -31.9 ps, 2 endpoints (``rd_tready`` into a clock gate)
   * - hold, func, SS / FF (own timing check)
     - +15.5 / +3.4 ps
     - +15.9 / +3.5 ps
   * - hold, shift, SS (sign-off)
     - -7.0 ps, 2 endpoints
     - -10.7 ps, 15 endpoints
   * - ``scan_en`` slew over 320 ps
     - 53 pins
     - none
   * - scan outputs without a port buffer
     - 1
     - none
   * - router markers
     - 1 spacing
     - none
   * - ``core_clk`` insertion and skew, SS
     - 327.3 ps, 54.0 ps
     - 327.0 ps, 55.9 ps
   * - ``mc_clk`` insertion and skew inside, SS
     - 216.6 ps, 33.1 ps
     - 219.4 ps, 35.4 ps
   * - hold buffers
     - 1,885, 6.17%
     - 1,887, 6.18%
   * - utilization, final; SLVT share
     - 57.91%; 1.61%
     - 58.00%; 2.29% of 15,518 cells
   * - scan shift simulation
     - 4 of 4 chains
     - 4 of 4 chains

The own timing check reads the shift-mode hold at SS as -6.2 ps and at FF as
-4.3 ps, where sign-off reads -10.7 and -1.6 ps.

Top, third pass (``top-r3``)
----------------------------

In ``top-r2`` the top's own logic filled the channels between the partitions,
and its nets then crossed the partitions sideways, where only M6 runs
horizontally over their M1 to M5 obstructions. The third pass keeps global
placement out of the channels and the north band with soft placement
blockages. The global placer treats a soft blockage as occupied, while
legalization, the tree builder and the placement check ignore it, so the
buffers that repair later puts on the partitions' pin nets may stay in a
channel and the channels' taps stay legal, which the hard blockages of
``top-r2``'s trials broke. The core ports' buffers stand on their pins in the
north band, so they are held there while global placement runs.

Four arrangements were placed on the RTL of commit 1c4fa17 and judged by the
timing at placement and a global route of the placed database with two
rip-up rounds, congestion allowed and 18% of M2 to M5 held back (``top-r2``'s
7,874 came from its repaired database, so it is no exact comparison). A, B
and C used the views of ``port-r5`` at 8 threads, D those of ``port-r6`` at 3
threads.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Setup at placement (estimate)
     - Global-route overflow
     - Note
   * - A: channels blocked
     - -227.0 ps after the LVT repair
     - not run
     - stopped after 15 minutes in the SLVT repair
   * - B: channels and north band, port buffers free
     - -1,174.2 ps before repair
     - not run
     - placement moved the port buffers out of the band; stopped
   * - C: channels and north band, port buffers held
     - -122.4 ps
     - 1,411 (M2 411, M4 706, M6 293)
     - the flow's arrangement
   * - D: as C, and the strips west and east of the array
     - -226.6 ps
     - 4,919 (M2 1,984, M4 2,104, M6 815)
     - everything in the south band

In C the overflow lies in the south band at the inner edges of the two macro
groups (x = 140 to 160 and 240 to 260 um), where the macros block M2 and M4,
and in the east half of the middle channel. The scheduler, the command
generator and the register block moved into the east strip (mean x of their
named cells 298, 312 and 285 um), away from the centre of the south band that
the plan gives them. D keeps them in the south band, as the plan's strips of
routing only would, but crowds the band, and both its timing and its overflow
are worse. C is the flow's arrangement. The picture shows C, with the
blockages in pink.

.. image:: pictures/smc_top_r3_place.png

The run of the flow itself, ``top-r3``, took arrangement C on the views of
``port-r6`` at 8 threads, with the flow of commit 0b559ad (which ran its
shift-mode hold repair at a margin of 25 ps). Placement ended at -112.2 ps.
The tree stage built a trunk of three buffers over 220 um for ``mc_clk`` and
of four over 300 um for ``cfg_clk``, whose register block now stands in the
east strip (estimates at SS)::

   Clock: mc_clk mean at top flops 420.0 ps, at partition flops 414.4 ps
   Clock: cfg_clk mean 400.7 ps, latest 456.6 ps, against 410.0 ps

The latest ``cfg_clk`` register is 37 ps over the specification's 420 ps.
Repair took setup from -289.8 to -157.1 ps and inserted 4,689 hold buffers,
and the shift-mode repair another 855.

The first global route ran its ten rounds, then relaxed one clock net's
non-default rule and began ten more, three times in 30 minutes, with 30 such
nets on the top. It was stopped, and the stage now takes the rules off the
top's clock nets before routing. The second ended after its ten rounds with
169 overflow, against 7,874 for ``top-r2``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1628838        375989           23.08%             1 /  0 / 30
   M4             1554348        297615           19.15%             2 /  0 / 43
   M5             1516495        333477           21.99%             0 /  1 /  1
   M6             1801161        355570           19.74%             3 /  0 / 95
   Total         10864745       2215273           20.39%             6 /  1 / 169

On the global route's estimate, before the stage's own repair, setup read
-328.2 ps and hold -185.5 ps, against -156.4 and +4.7 ps on the placement
estimate after the tree's repair::

   After global route: setup -328.2 ps, hold -185.5 ps

The hold figure suggests that the routed estimate moves the clock arrival at
the partitions' pins against the top's own flops, which flat timing on the
routed layout has to confirm. The stage's setup and hold repair was still
running at this landing. The partition in the build folder was replaced by
``port-r8``, whose LEF and pin order equal ``port-r6``'s, before the top's
later stages, which read its timing views and GDS.

A separate session read the repaired database (``6_hold.odb``) on the
placement estimate and again after a global route with two rip-up rounds, at
the fast corner. Its worst ``mc_clk`` hold path runs into the scan input of a
read-return port register behind one of the gate copies that the tree stage
made, and the clock path to it slows by about 260 ps, almost all in the
buffer that drives a group of clock gates from the trunk's end and in the gate
copy itself::

   placement estimate (a path of the same kind)
     96.1  199.4 ^ clkbuf_gates_mc_clk_0/Y (BUFx16f_ASAP7_75t_SL)
     32.6  232.0 ^ u_wr_stage.g_beat[1].u_beat_gate.u_icg_copy2/GCLK (ICGx5_ASAP7_75t_SL)
   global route estimate
    259.3  395.3 ^ clkbuf_gates_mc_clk_6/Y (BUFx16f_ASAP7_75t_SL)
    122.9  518.3 ^ u_rd_return.g_port[7].u_port_gate.u_icg_copy1/GCLK (ICGx5_ASAP7_75t_SL)
   -166.2   slack (VIOLATED)

The gate copies stand beside their registers, now spread from the south band
into the east strip, while their drivers stand at the trunk's end, and the
tree stage sized those nets on M5's resistance (``set_wire_rc -clock -layer
M5``). The global route puts them on M4 to M7 with detours, so the
resistance and length that the tree balanced against are not the routed ones.
The top's tree therefore needs its gate drivers beside the gates and its long
clock nets on the upper layers, estimated as routed, before it can be
balanced.

The same session with the clock nets restricted to M6 and M7 read hold at
-71.8 ps and setup at -163.2 ps on the global route estimate, against -185.5
and -328.2 ps in the stage with M4 to M7. The gate driver still took 194.4 ps
and the gate copy 90.9 ps there, so the layers halve the loss, and the rest is
the length of the drivers' nets. Neither change is in the flow yet. The
top's own global route stage was repairing hold on 2,103 endpoints at this
landing.

Top, fourth pass (``top-r4``)
-----------------------------

The tree stage now hangs the top's clock gates on a tree of short nets from
the trunk's end. The gate copies stay beside their registers; each group of
at most eight gates within 30 um (x plus y) gets a BUFx12f at its centre, and
groups of at most four of those buffers get a BUFx16f, within 80 um and twice
that at each level above, up to the trunk's end. The trial that decided it
rebuilt the tree on ``top-r3``'s placement and read the top's ``mc_clk``
register arrivals at SS (``port-r8``'s views, before repair), on the
placement estimate and on a global route of two rip-up rounds with clock
nets on M4 to M7:

.. list-table::
   :header-rows: 1

   * - Tree
     - Gated registers, placement (ps)
     - Gated registers, global route (ps)
     - Ungated registers, global route (ps)
     - Hold before repair, global route
   * - ``top-r3``: group buffers at the trunk's end
     - 335.5 to 572.5, mean 411.5
     - 369.7 to 708.3, mean 528.7
     - 410.9 to 541.7, mean 459.8
     - -254.8 ps
   * - gate tree
     - 375.8 to 498.9, mean 404.3
     - 397.9 to 541.4, mean 471.2
     - 431.4 to 568.5, mean 486.5
     - -121.1 ps

The ungated registers hang on the tree builder's own tree below the trunk's
end, seven levels deep, and spread over about 140 ps by themselves; the
gated ones now spread less than they do.

``top-r4`` is the flow of this pass on ``port-r8``'s views, at 8 threads:
placement ended at -123.8 ps, the tree put 172 gates (22 gates and 150
copies) on 145 buffers in four levels, with the top's ``mc_clk`` registers at a mean of
433.0 ps and the partitions' balanced to 414.6 ps, and ``cfg_clk`` at a mean
of 385.4 ps and its latest register at 424.5 ps (estimates at SS). Repair
took setup from -412.1 ps (clock-gate enables of the read return's gate
copies, whose enable nets fan out to every copy) to -125.3 ps, with 3,996
functional hold buffers and 76 shift-mode ones (4,689 and 855 in
``top-r3``). The global route ended after its ten rounds with 123 overflow
(169 in ``top-r3``). Its stage no longer repairs hold at the top, where that
repair had not ended after an hour in ``top-r3``; the ECO stage repairs hold
on the extracted routed layout instead.

On the global route's estimate (ten rounds), before the stage's repair,
setup read -217.0 ps and hold -183.9 ps (-328.2 and -185.5 in ``top-r3``),
and the setup repair, which only resizes and swaps at the top, took setup to
-205.6 ps. The slew check at the stage's end lists 55 pins over the 320 ps
limit, 51 of them clock pins: the inputs of the tree builder's leaf buffers
(up to 503 ps) and of the gate tree's top level (658 ps at
``clkbuf_gatetree_mc_clk_141/A``). The nets above them are long stars: the
trunk's end drives the tree builder's two roots and the gate tree's four top
buffers, which stand 50 to 140 um away on each side (199 ps of slew there on
the placement estimate), and the tree builder's third level drives 15 leaf
buffers 50 to 90 um from a driver placed off their centre (376 ps on the
placement estimate). Neither the tree builder nor the repair, which keeps
off clock nets, mends them.

A trial of two changes on ``top-r4``'s placement, judged the same way as
above (SS, two rip-up rounds, before repair):

* the tree builder places buffers along its long wires
  (``-distance_between_buffers 60``), and
* the gate tree's top level reaches each of its buffers from the trunk's end
  over its own chain of BUFx16f, one every 80 um, the first beside the trunk's
  end, so that the trunk's end drives short stubs.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gated registers, global route (ps)
     - Ungated registers, global route (ps)
     - ``cfg_clk`` registers, global route (ps)
     - Hold before repair, global route
   * - ``top-r4``
     - 409.5 to 666.4, mean 485.7
     - 431.1 to 575.8, mean 501.5
     - 330.5 to 437.2, mean 394.4
     - -123.1 ps
   * - trial
     - 380.8 to 629.2, mean 454.5
     - 391.4 to 529.8, mean 453.5
     - 313.2 to 436.9, mean 390.9
     - -92.2 ps

Hold repair on the routed layout
--------------------------------

The ECO stage now repairs hold where the extracted routed layout misses it
(the partition's routed layouts so far met functional hold, so their ECO
stage writes the layout as before). It takes the fill out, inserts hold
buffers with every other cell locked, updates the global route, routes the
layout again in detail on its guides, and puts the fill back. A trial on
``port-r8``'s routed layout, with the margin raised to 15 ps so that there
was something to repair, at 4 threads:

* Routing only the nets that the new buffers touched stopped twice with
  DRT-1231 on pins of the scan enable net, which no buffer touched
  (``u_rd_fifo.in_data[12]`` and ``u_rd_fifo.tags[23][2]``, pin SE), once
  with the new buffers abutting their neighbours and once with a site of
  padding.
* Routing every signal net again on the updated guides ended with no marker
  (5,429, 780, 453, 14 and 0 violations over its five rounds). The trial
  inserted 220 cells; extracted, hold at the two corners went from +3.5 to
  +12.7 ps and setup from -32.0 to -33.2 ps.

The worst setup paths of ``top-r4`` on a global route of two rounds of its
own global-route database (SS, after the stage's repair) begin at the
``mc_clk`` reset synchronizer's output register, ``top_mc_rst_n``, whose net
reaches the enables of the read return's clock gates and their copies over a
buffer tree across the die (-211.0 ps at ``u_port_gate.u_icg_copy6/ENA``;
one buffer of that tree drives 114 loads). Next come the timing
register into the write staging buffer's read slot and issue pointers
(-154.0 and -135.5 ps, 35 endpoints), the scheduler's credit bit into the
open rows (-102.6 ps, 256 endpoints; the pick loop), and the partitions'
read data out to the core ports (-83.9 ps). A reset that reaches every gate
copy's enable in one cycle is a design matter: the reset can reach the gates
through registers of its own beside them, which is an RTL change after
freeze with this report as its reason.

``top-r4`` routed in detail in 92.5 minutes at 8 threads (661,507 vias,
22.5 GB at its peak) and left 17 markers after its five rounds: 7 metal
spacing, 6 end-of-line keep-out and 4 LEF58 spacing. Eight lie at the M4 pins
of one read-return macro (``u_rd_return.g_pair[0].g_half[1]``, x = 151.4 um),
the rest at three spots on M2 and M3 in the south band and the east strip.
No antenna violation was found. Extracted, with both corners loaded in the
ECO stage, setup read -168.6 ps and hold -157.4 ps before the ECO, whose
threshold swap then took 988 and 57 cells to SLVT in its first two passes
with setup unchanged. The hold repair and the second detailed route of the
ECO were running at this landing.

.. image:: pictures/smc_top_r4_route.png

Flat timing of ``top-r4`` before its ECO
----------------------------------------

``flow/checks/flat_timing.tcl`` ran on ``top-r4``'s routed layout before the
ECO (its netlist written from the unfilled routed database, its
``8_route.spef``) with ``port-r8``'s final netlist and parasitics for all
eight partitions, one corner and mode a session. Every driver had
parasitics. It failed at each corner and mode:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
     - ``mc_clk`` insertion / skew, both levels
     - ``cfg_clk`` insertion / skew
   * - SS, func
     - -168.6 ps
     - -106.6 ps
     - 822.8 / 402.5 ps
     - 459.6 / 123.3 ps
   * - SS, shift
     - +564.2 ps
     - -52.5 ps
     -
     -
   * - FF, func
     - +41.5 ps
     - -173.3 ps
     - 599.5 / 309.9 ps
     - 345.1 / 108.0 ps
   * - FF, shift
     - +684.7 ps
     - -164.8 ps
     -
     -

The worst hold paths at FF run from the partitions' memory-side registers
into the top's (``u_port7/mem_req_addr`` into the scheduler's head slot,
-173.3 ps; ``u_port1/mem_wr_data`` into the write staging buffer, -169.5
ps): on the routed layout the top's registers get ``mc_clk`` far later than
the partitions', whose trunk the tree stage balanced against the placement
estimate. The core clocks meet their 80 ps skew (55.9 ps at SS) inside each
partition, but counted from the top's driver of the partition pin the
south-row partitions' insertion is 397.3 to 441.2 ps at SS against the 350 ps
limit (345.5 to 347.9 ps in the north row): their core clock crosses the
array from the north edge to the middle channel on one unbuffered wire.

Shift-mode hold on the partition's routed layout (trial)
--------------------------------------------------------

The partition's open shift-mode hold miss (``port-r8``, -10.7 ps at SS in
sign-off) was tried by the same ECO on ``port-r8``'s routed layout with the
shift-mode constraints read in place of the functional ones, in a scratch
folder at 4 threads. OpenROAD read shift-mode hold at -6.2 ps there; at a
margin of 5 ps the repair inserted 17 buffers, and the second detailed route
ended with no marker. The project's level timing check on the extracted
result then read (own check, not sign-off):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Hold before (``port-r8``)
     - Hold after the trial
   * - SS, shift
     - -6.2 ps
     - +5.7 ps
   * - FF, shift
     - -4.3 ps
     - +4.3 ps
   * - SS, func
     - +15.9 ps
     - +16.9 ps
   * - FF, func
     - +3.5 ps
     - +6.0 ps

Setup at SS in the functional mode read -31.4 ps (-31.9 ps in
``port-r8``'s sign-off). Since sign-off read the partition's shift-mode hold
4.5 ps worse than OpenROAD, a margin of 5 ps may not close it there; the
flow does not have this stage yet.

The ECO stage of ``top-r4`` then found 1,585 hold endpoints on the extracted
layout and repaired for over a quarter of an hour on one thread: with the incremental
global route started ahead of the repair, the resizer legalized and routed
globally as it went. It stopped at its limit of 5% new buffers with 7,374
cells added (OpenROAD's summary line counts 20), 1,090 cells moved or resized
and hold at -99.0 ps on its estimate (RSZ-0064), and began the second
detailed route of every signal net. The number of hold buffers follows from
the routed clock skew measured above, which the next tree pass has to cure;
the ECO's hold repair also needs its incremental global route started after
the repair, or a fresh global route.

Rerun from the same routed layout (it repeated the same 1,062 swaps, 7,374
cells and 1,090 moved or resized cells), the second detailed route took
about two hours at 8 threads, beside other runs, and ended its five rounds
with 358 markers (20,510, 4,236,
2,975, 433 and 358). The fill went in, and the stage then stopped at its
placement check before writing its database:

.. code-block:: text

   [INFO DPL-0001] Placed 1664523 filler instances.
   [WARNING DPL-0011] Padding check failed (439).
   [ERROR DPL-0033] detailed placement checks failed.

The padding of one site that the stage sets to legalize the new cells was
still set, and 439 cells stood closer than that to a neighbour. The stage
now clears it ahead of the check (commit 76e6b60); that has not run yet.

Shift-mode hold pass in the partition's ECO (``port-r9``, trial)
----------------------------------------------------------------

``port-r9`` took ``port-r8``'s routed layout through an ECO stage with a
second pass for the shift mode, in a folder of its own at 6 threads: the
functional pass as before (191 cells to SLVT, no hold repair, since
functional hold read +3.5 ps), a new extraction, and a shift-mode pass that
repaired shift hold below 5 ps with a 10 ps margin (49 buffers on 178
endpoints) and routed every signal net again, ending with no marker. Its
whole ``signoff run`` (build/signoff/smc_port_r9) failed:

.. list-table::
   :header-rows: 1

   * - Check
     - ``port-r8``
     - ``port-r9``
   * - Setup, func, SS
     - -31.9 ps, 2 endpoints
     - -54.3 ps, 43 endpoints (``rd_tready`` into ``u_rd_fifo.buffer_count``)
   * - Hold, shift, SS
     - -10.7 ps, 15 endpoints
     - -9.4 ps, 1 endpoint (``scan_in[0]`` into the first flop of its chain)
   * - Hold, shift, FF
     - -1.6 ps
     - -0.5 ps
   * - Hold, func, SS / FF
     - +16.0 / +3.5 ps
     - +17.4 / +6.5 ps
   * - Slew at FF
     - met
     - 11 pins over 320 ps (324.3 ps at ``_18296_/A1``)

The project's level timing check on the same netlist and parasitics read
shift hold at +14.6 ps (SS) and +8.9 ps (FF), so the remaining miss lies on
the scan input's port path, which sign-off times from its own port budget.
A second trial on the same start, in a scratch folder at 3 threads, routed
again only the 1,324 nets that the 49 buffers touched or that had a pin on a
cell within 1 um of one. It ended with no marker after 52 minutes, with
setup at -54.9 ps and shift hold at +15.2 ps (SS) and +7.9 ps (FF) in the
level timing check, so the 22 ps lost on the ``rd_tready`` path do not come
from routing every net again. The partition therefore stays at ``port-r8``,
and the flow keeps its one-pass ECO. The ``rd_tready`` path is design review
row N, whose fix is an RTL change.

Top tree: trunk balance and gate placement (commit 098cfad)
-----------------------------------------------------------

Two faults of the tree stage showed on ``top-r4``'s placement with the tree
of commit ce348b6 (SS, placement estimate, tree stage only, read in a fresh
session):

* The stage balanced the partitions' trunk against the top's registers with
  the partition's ``mc_clk`` mean from its final clock report, which counts
  from the first pin behind the port (140.1 ps), while the timing view counts
  from the clock pin (168.5 ps). It therefore put a 41 ps delay buffer in the
  trunk and left the partitions' registers at 443.0 ps against the top's
  416.8 ps, where it believed 414.6 ps.
* Each gate's first group of leaves kept the gate where placement had put
  it. One read-return gate (``u_rd_return.g_port[2].u_port_gate``) drove a
  lone far leaf over a net of 39 fF, slewed 313 ps, and set the latest
  register at 596.8 ps.

The stage now reads the view's arrival and moves each top gate beside its
first group, as it does with the copies:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Latest ``mc_clk`` register
     - Latest gated register
     - Partition pins (mean)
     - Top / partition registers (mean)
   * - commit ce348b6
     - 596.8 ps
     - 596.8 ps
     - 274.5 ps
     - 416.8 / 443.0 ps
   * - commit 098cfad
     - 485.5 ps
     - 443.7 ps
     - 237.3 ps
     - 410.9 / 405.8 ps

The ungated registers on the tree builder's own tree now set the spread
(370 to 485 ps on this estimate).

Top, fifth pass to global route (``top-r5``, trial)
---------------------------------------------------

``top-r5`` ran the flow of commit 098cfad from ``top-r4``'s placement through
the global route, in a folder of its own at 6 threads, with ``port-r8``'s
views. Estimates at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r4``
     - ``top-r5``
   * - Top / partition registers after the tree (mean)
     - 433.0 / 414.6 ps (as the stage counted)
     - 410.9 / 405.8 ps
   * - Setup before / after repair
     - -412.1 / -125.3 ps
     - -393.5 / -154.6 ps
   * - Hold buffers, functional + shift
     - 3,996 + 76
     - 3,435 + 25
   * - Global route overflow
     - 123
     - 118
   * - Setup at global route, before / after the stage's repair
     - -217.0 / -205.6 ps
     - -399.8 / -272.9 ps
   * - Hold at global route
     - -183.9 ps
     - -138.0 ps
   * - Pins over the 320 ps slew limit (clock pins)
     - 55 (51)
     - 48 (33)

Hold improved and fewer clock pins slew too far, but setup at global route
got worse. On a two-round global route of ``top-r5``'s database in a fresh
session (setup -153.1 ps, hold -52.6 ps), the worst paths start at the
register block's DRAM timing registers (``timing[*]``, on ``cfg_clk``) and
end in the write staging pointers (-153.1 ps, 35 endpoints) and the command
generator's wait counters (-120.3 ps, 97 endpoints); the path crosses the
die over two long wires (113 and 132 ps). The read return's gate enables,
-211 ps in ``top-r4``, are now at -43.6 ps. The stage's own estimate after
ten rounds lists the inputs of the tree builder's leaf buffers in the east
strip at 590 to 620 ps of slew (``clkbuf_leaf_28`` to ``_40``): its third
level still drives them over long nets there. Both are the next work on
the top's tree and placement; ``top-r5`` was not routed in detail.

Sign-off run of ``top-r4``
--------------------------

With its ECO database missing, ``top-r4`` was finished from its routed layout
by the ECO's threshold swap alone (the same 1,062 cells to SLVT, setup
unchanged at -168.6 ps), then the final stage and the GDS with the eight
partitions' layouts. ``signoff run`` ran every check but drc in
build/signoff/smc_top_r4 at 8 cores; drc ran in a run of its own at 3 cores
and passed after two hours (the deck on 234 of the die's 1,170 windows, with
80,487 markers in 17 rules that stock blocks break too, not judged). Routing,
power and ir were run alone as well, while the main run's timing audits went
on; clocks, sdc, constrained, exceptions and the project checks had not
reported at this landing.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage, size, equiv, gatesim, rtl, mutants,
       placement, grid, lvs, macros, parasitics, corners, drc
     - pass
   * - structure
     - failed on 34 constant outputs that the specification fixes (the DFI
       write data masks and bit 0 of the AXI4-Lite responses); passes with
       them listed (commit 47c93e1)
   * - crossings
     - failed on 5,437 unlisted crossings between cfg_clk and mc_clk and on
       the raw resets; passes with the clocks declared related and the
       resets listed (commit c5d30b3)
   * - slack
     - setup -168.6 ps at SS (412 endpoints); output setup -95.3 ps; hold
       -81.9 ps (SS), -124.4 ps (TT), -157.5 ps (FF) in the functional mode
       and -92.9, -118.2 and -142.0 ps in shift; output hold up to -29.9 ps
   * - electrical
     - 181 pins over the 320 ps slew limit at SS, 173 at FF (worst
       ``clkbuf_gatetree_mc_clk_141/A``, 575.6 ps)
   * - routing (run alone)
     - the router's 17 markers (M2 end-of-line, M3 and M4 spacing), 8 at the
       M4 pins of ``u_rd_return.g_pair[0].g_half[1]``
   * - power, ir (run alone)
     - stop: "power.macro_mw: fakeregfile_64x64 must be a macro of the
       layout, with a power above zero"; the specification's limits give a power for
       the 64x64 register files, which the top holds only inside its
       partitions

The worst setup path starts at the register block's DRAM timing register
``timing[7]`` and ends in the write staging buffer's read slot; the worst
hold paths at FF run from ``u_port7/mem_req_addr`` into the scheduler's head
slots. The project's flat timing on the final netlists (``top-r4`` and
``port-r8``) read the same figures as on the routed layout before the ECO
(setup -168.6 ps and hold -106.6 ps at SS, hold -173.3 ps at FF, mc_clk skew
402.5 ps at SS and 309.9 ps at FF, cfg_clk insertion 459.6 ps). The scan
shift simulation of the final netlist flushed all 36 chains (4 of the top's
own, 4 in each partition) with no mismatch.
