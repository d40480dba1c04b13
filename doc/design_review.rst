Sumas-SMC design review
=======================

The plan was reviewed against the requirements by reading, before any design
work, by reviewers who had no part in it. They worked concrete cases through it
step by step, recomputed its budgets and reported only faults that they could
show with a failing case. A second review of the revised plan added cases A to
F. Every fix below is in *Sumas-SMC plan* and *Sumas-SMC interface*. The last
column names the bench run or model that covers each case and whether it passed
on the RTL of this commit. Rows G to O were found later, by the models, by
the bench and by placement, routing and sign-off. Rows P to U come from the
review of the row tenure, the end of a credit round, the timing hold after
a register change and the gate of ``mc_rst_n`` on the core ports.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. Ready bits lagged the pick by one or two cycles. An ACT to bank 5 sets
       the hit bit of a slot waiting for that row, its RD is picked in the next
       cycle and reaches DFI far inside T_RCD. Two page hits to different banks
       picked back to back overlap on the read data bus.
     - high
     - The pick cycle applies the column lockout, clears the ready bits of every
       slot on a bank that gets a row command, and counts return-buffer credit.
     - ``+test=hazards``, ``+test=mixed`` (DRAM model checks every timing): pass. Murphi pick model: pass.
   * - 2. Port 3 loads a head for bank 2, row 0x0011, with its hit bit set, in
       the cycle in which a PRE of bank 2 for port 5 is picked. The hit bit
       stays set and the RD later goes to a closed bank.
     - high
     - A loading slot takes the effect of the same-cycle pick from the matrix
       row that it is writing.
     - Murphi pick model: pass. The bench reaches it only by random timing, with no directed case yet.
   * - 3. Write requests were made round robin over streams while bursts were
       used in arrival order. A stream 2 burst that arrives first is paired with
       a stream 1 request. Eight stream 3 bursts ahead of one of stream 2 fill the
       staging region and the head write never becomes eligible. A burst whose
       ``tdest`` has no write descriptor shifts every later write by one burst.
     - high
     - Write requests follow burst completion in the write FIFO, with the stream
       from ``tdest``. A burst for no active write stream is dropped at the FIFO
       input and sets ``STATUS.WR_DROP``.
     - ``+test=mixed`` (interleaved write streams, stray bursts): pass.
   * - 4. With the queue full of reads and two stream 1 write bursts waiting, a
       read of the same address on stream 2 of the port can enter the queue
       first and return stale data.
     - medium
     - Pending writes enter the queue ahead of reads, and the interface orders a
       read after a write burst whose last beat was accepted before it.
     - ``+test=mixed`` (read after write across streams): pass. Murphi message model: pass.
   * - 5. Every port reads arrays at 0x0010_3000 and 0x0011_3000, both in bank
       3. Streams alternate burst by burst, each burst costs a PRE, an ACT and a
       RD, and the read bus is busy in about 29% of cycles.
     - high
     - Read streams take turns of up to eight bursts that end at a row boundary,
       and the bank index is hashed with address bits [19:16].
     - ``+test=thrash``: pass, 98.92% read bus busy.
   * - 6. Port 2 has two writes staged and one in its head slot when its core
       reset asserts. The flush never ends, or stale bursts stay in the region
       and the first write after reset takes old data.
     - high
     - The flush clears the head slot and the staging region of the port, and
       ends only when nothing of the port is in flight (see B).
     - ``+test=core_reset``: pass. Murphi message model: pass.
   * - 7. Core 3's clock is stopped with its write pointers at 9 when
       ``mc_rst_n`` pulses. The memory side restarts at 0, sees nine entries and
       replays old requests, and the pointer jumps when the clock restarts.
     - high
     - Each memory side stays frozen after an ``mc_clk`` reset until a
       synchronized acknowledge shows that its core side has reset its pointers.
     - ``+test=mc_reset`` (core 3 stopped and restarted): pass. Murphi message model: pass.
   * - 8. Bank 3 has row 0x0200 open when ``mc_rst_n`` pulses. The reset state
       shows it closed, the next ACT goes to an active bank, possibly inside
       T_RFCAB, and refresh postponement restarts from zero.
     - high
     - After the reset the command generator waits for ``dfi_init_complete`` and
       T_RFCAB, precharges all banks and starts with a refresh owed.
     - ``+test=mc_reset`` (bank and refresh state checked after restart): pass.
   * - 9. ``cfg_rst_n`` clears the enable while refresh is at its postponement
       limit, and software takes longer than T_REFI to program the timings again.
     - medium
     - The enable gates port requests only, so refresh goes on, and the register
       reset values are safe timings.
     - ``+test=cfg_reset`` (held 1.5 T_REFI): pass.
   * - 10. The partition's core-side budget left the top 50 ps. A south-row input
       needs a port buffer and 140 um of M7 over the north row, 47 to 51 ps with
       derate before any jog, and its outputs drive about 21 fF of top wire that
       neither level budgets.
     - medium
     - The partition's core-side budgets are 650 ps outside, and 750 ps for
       the read stream's data, destination and last outputs, with 25 fF on
       its core-side outputs.
     - Placed timing of the top: south-row core ports at +6.4 ps or more. Sign-off of ``top-r4e`` (650 ps for outputs): south-row outputs at -95.2 ps, which set the 750 ps.
   * - 11. Partition flops at about 550 ps and the skew cap push the top's
       ``mc_clk`` sinks to 450 ps or later while ``cfg_clk`` is capped at 420 ps.
       Every bit between the two clocks then needs 84 to 108 ps of hold padding,
       and the top's hold buffers come close to the 8% cap.
     - medium
     - Every ``mc_clk`` sink of both levels is aimed at about 430 ps, and
       ``cfg_clk`` at about 420 ps within 30 ps of the ``mc_clk`` sinks it talks
       to.
     - Not run: needs clock trees, flat timing and hold repair.
   * - 12. An uncontended write whose burst arrives with its request reaches the
       head before its move into staging ends. Waiting for the whole move puts
       the column command at cycle 7 or 8.
     - medium
     - Moves start when the burst is in the write FIFO, and a write head is
       eligible once its move is under way and will end within the write
       latency.
     - ``make latency``: write page hit 5 cycles, read 4: pass.
   * - A. A read waits at the head of its port for read FIFO space while the
       core does not drain its reads. The writes behind it cannot pass, and a
       core that finishes its writes before reading deadlocks.
     - high
     - The core side reserves read FIFO space before a read request enters the
       request queue.
     - ``+test=hazards`` (64-burst read, then 32-burst write with reads held): pass. Murphi message model: pass.
   * - B. A core reset completes while old read data is still on its way to the
       port, and a picked write still needs its staged data after the region is
       cleared.
     - high
     - A read is in flight until its last beat reaches the partition, and a
       write until its last beat leaves staging. The region is cleared and the
       flush ends only then.
     - ``+test=core_reset``, ``+test=reset_sweep``: pass. Murphi message model: pass.
   * - C. One tCCD for every pair of column commands breaks T_CCD_L within a
       bank group of LPDDR5X, or wastes the bus when set to T_CCD_L.
     - high
     - A 2-cycle global lockout and a 4-cycle lockout per bank group in the pick
       loop. The bank group is ``bank[1:0]``, so consecutive rows of a stream
       fall in different groups.
     - ``+test=timing`` (T_CCD_L 7 within one bank group): pass. Murphi pick model with two banks in separate groups: pass.
   * - D. Under steady page hits to several banks an expired refresh waits for
       all banks to close, which may never happen.
     - high
     - Once a refresh has expired, column commands and activates are blocked
       until its REF has issued.
     - ``+test=timing`` (REF_POSTPONE 1 under eight streaming ports): pass.
   * - E. The pick after a column command still sees the precharge of that bank
       and the opposite column direction as ready, and the pick after an
       activate still sees other activates as ready, which breaks T_RTP, T_WR,
       T_RTW, T_WTR or T_RRD.
     - high
     - A column command clears same-bank precharge readiness and
       opposite-direction column readiness, and an activate clears all activate
       readiness, until the reloaded timers take over.
     - ``+test=hazards`` (row-change storm, T_WR, T_RRD, T_FAW): pass. Murphi pick model: pass.
   * - F. A reset asserted asynchronously reaches flops of a domain that keeps
       running, such as a core reset into the memory side, and can leave them
       metastable in the middle of a transfer.
     - high
     - Where a reset enters a running domain without resetting it (a core reset
       into the memory side), its assertion is synchronized as well as its
       release. ``mc_rst_n`` enters each core side through a reset synchronizer
       of that domain, because the port must refuse transfers from its fall,
       and every core-side flop that it can catch in a transfer is reset
       before the memory side reads from the core side again.
     - ``+test=reset_sweep`` (phase swept, core reset just before an ``mc_clk`` edge): pass. A zero-delay simulation cannot show metastability. The partition's crossings check passes (471 crossings, on its floorplan database).
   * - G. An expired read is starved by younger page-hit writes to its bank,
       whose write-to-read clears keep it from ever becoming ready (Murphi pick
       model).
     - high
     - The model's fix gives the loop to expired requesters only. The RTL holds
       back younger column commands to the bank of an expired slot instead.
     - ``+test=hazards`` (one read on port 0 against page-hit writes of ports
       1 to 3 to its row, AGE_LIMIT 40, issued within 103 cycles of its push):
       pass. For the model of the RTL's rule see *Model check of the memory
       protocol*.
   * - H. Among expired slots, round robin counts row commands as turns, and
       each refresh moves the pointer back, so the older slot keeps losing
       (Murphi pick model).
     - medium
     - In the model the slot that expired first owns the loop. The RTL uses the
       holding rule of row G.
     - ``+test=timing`` (ports 0 to 3 alternate two rows of bank 9, AGE_LIMIT
       24, refresh every 700 cycles, every read within 625 cycles of the one
       before on its port): pass. For the model see row G.
   * - I. A move request left raised through a flush is granted after the flush
       acknowledge (Murphi message model).
     - high
     - The memory side withdraws its move request at the start of a flush and
       answers a grant that crossed the withdrawal. The partition ignores a grant
       that arrives after it dropped ``mem_wr_avail``, and the top acknowledges
       only when no move is in flight.
     - ``+test=core_reset`` (core reset 0 to 15 cycles after the last beat of
       a write burst, then a write and a read of the same address): pass.
       Murphi message model: pass.
   * - J. The descriptor's stream compare and zero-count test sat between
       ``desc_data`` and the descriptor table's load enables, 80 ps over the
       partition's core-side budget at placement.
     - medium
     - The load is decoded a cycle ahead into flops, which holds because
       ``desc_ready`` is high only for a descriptor that waited a cycle
       unchanged.
     - Placement ``port-s12-load``: +1.1 ps. The bench passes on the change.
   * - K. Under the RTL's holding rule an expired read and an expired write on
       one bank take turns by round robin, and the write wins each time the read
       would become ready after its write-to-read time, so the read waits
       forever. With one writing port the loop exists when AGE_LIMIT + 4 <
       WL + BL + 1 + T_WTR_L, which is any AGE_LIMIT below 22 with the reset
       timings (Murphi pick model, counterexample 4). With several writing
       ports the expired writes come from different ports and the loop exists
       for any AGE_LIMIT. In the bench, with AGE_LIMIT 4 raised to its floor
       of 22, the read waited 1,644 cycles against three writing ports and 935
       against seven.
     - high
     - The scheduler registers the order in which the head slots expired
       (``expired_before``). An expired slot yields only to slots that expired
       before it. Their page hits of the other direction and their pending
       precharge of its bank hold back its column commands, their page hits on
       its bank hold back its precharge, and their waiting on its bank holds
       back its activate. The slot that expired first is held back by none.
       The register block still drives the scheduler with the larger of
       AGE_LIMIT and WL + BL + T_WTR_L - 3.
     - ``make model``: the pick model passes with a wait bound of 58, and a
       copy without the order fails. A three-slot copy (two writers, one
       reader) passes with 53 and waits 200 cycles without the order.
       ``+test=hazards`` (``test_age_floor`` with one writing port, 60 cycles
       against a bound of 85, and ``test_expiry_order`` with three and seven,
       61 and 63 cycles against 97 and 113): pass.
   * - L. The partition's scan pins stood on the west edge behind the write
       FIFO macros, so their nets had to cross the macros' obstruction, and
       global routing overflowed there (155 edges).
     - medium
     - The scan pins are placed on the west edge north of the write FIFO
       macros.
     - Global route of the partition.
   * - M. The top's core ports were timed from the core clock's pin, while
       their registers lie in the partitions behind about 220 ps (SS) of
       tree that the partitions' timing views hide. Every core-side input then
       asked for 150 to 190 ps of hold padding at FF (``top-r1``: 10,875 hold
       buffers, RSZ-0060), and the core-side outputs lost the same time in
       setup (-590 ps before repair in a trial of ``top-r2``).
     - high
     - The partition's views stage writes its mean register arrival for each
       corner, and the top's constraints count the core ports' budgets from
       the partition's clock pin plus that arrival (added to inputs, taken
       from outputs).
     - Hold repair of ``top-r2``, and the flat timing check, which sees the
       registers themselves.
   * - N. ``rd_tready`` reaches the enable of the read FIFO's output-beat clock
       gate, and every clock gate is clocked from the root of its tree, about
       150 ps ahead of the port registers that the input budget counts from.
     - medium
     - Fixed after RTL freeze: the output beat is loaded through a flop
       enable instead of a clock gate.
     - Sign-off of ``port-r4`` to ``port-r8``: -33 to -31.9 ps at SS on that
       endpoint; the partition's next routed run judges the fix.
   * - O. Two core-side paths of the partition missed setup once routed:
       ``op_write`` through the operand select and the last-burst compare into
       the read turn's round robin (-30.3 ps, ``port-r1``), and ``desc_valid``
       fanned out to the load enable of every descriptor-table flop (-28.4 ps,
       ``port-r3``).
     - medium
     - The descriptor table gives per-stream last-burst and row-change bits,
       from which the read turn ends, and it loads on the registered ready
       alone, since a valid descriptor stays valid and unchanged until
       accepted.
     - Sign-off of ``port-r4``: neither path fails. The bench passes on the
       change.
   * - P. AGE_LIMIT is 4095, T_REFI 3661 and REF_POSTPONE 8. The expired
       read of port 0 opens a row of bank 5 and issues its RD16 in cycle t,
       and port 0 keeps page hits to that row waiting. The eighth owed
       interval ends in t + 1, so the refresh expires and blocks every column
       command and activate. The tenured page hit holds back every precharge
       of bank 5, and the plan does not except the refresh's precharge of all
       banks, so the PREA waits until t + 4095 and REF issues at about
       t + 4117. The next interval ends at t + 3662, and nine refreshes are
       owed, one more than JESD209-5 allows. No column command issues on any
       bank in between. If the tenured hits were instead exempt from the
       refresh's block, as they are from other expired claims, REF would be
       just as late. At the reset AGE_LIMIT of 256 the same case idles the
       read bus for up to 256 extra cycles per T_REFI of 3,661, about 7
       points off the 90% estimate, which falls under 87.5% wherever streams
       share a bank when refresh expires. The interface's rows for a pending
       refresh and for a tenured row give opposite outcomes here.
     - high
     - The documents were wrong, not the design. An expired refresh stops
       every port request and its eligibility ignores page hits, so a held
       row never delays it, and its precharge of all banks ends the hold.
       The plan's Scheduler section and the interface's row for a pending
       refresh now say so.
     - Not run. A ``+test=review`` case with AGE_LIMIT 4095 and a tenure
       running when the refresh expires, checking the REF deadline and the
       idle read bus. The pick model cannot reach it with a tenure of 4
       cycles against its T_REFI of 24, so its copy needs a tenure longer
       than T_REFI.
   * - Q. With the reset timings the read of port 0 to bank 3 (bank group 3)
       has expired and is a page hit. Ports 1 and 2 stream page-hit writes to
       banks 4 and 9 (bank groups 0 and 1) at one burst per 4 cycles each, so
       none of their heads expires. Every WR16 keeps reads waiting for
       WL + BL + 1 + T_WTR_S = 20 cycles, so the read is never ready. The
       interface orders expired requests only against contention on their
       own bank, and ranks only heads that are ready in one cycle, so as
       written nothing holds these writes back and the read can wait without
       limit. The bound W of 3,087 cycles counts only the earlier expired
       writes of other ports, so it holds only if younger and later-expired
       column commands of the other direction yield to an expired request on
       every bank. Row G's bench case puts the writes on the read's own row.
     - medium
     - The design holds column commands of the other direction on every bank
       behind an expired page hit, and W relies on it. The interface's row
       for expired requests and the plan's Scheduler section now say so.
     - Not run. A ``+test=hazards`` case with the writes on other bank
       groups, judged against W. The two-slot pick model, whose banks lie in
       separate groups, can check it with slot 1 writing to bank 1.
   * - R. ``mc_rst_n`` alone falls while core 4 runs at 1 GHz with a write
       burst in progress and a read beat on offer. The fall of
       ``core4_wr_tready`` and ``core4_rd_tvalid`` is asynchronous to
       ``core4_clk`` and can reach the core's input flops inside their setup
       window. The core is not in reset, and the flops that the handshake
       enables (beat count, source pointer, data register) can resolve
       differently or go metastable, which leaves the core in a state that
       no reset of this block clears. This is the failure of row F, moved
       into the customer's core. The interface only says that a transfer
       taken at that edge is dropped. Withdrawing ``rd_tvalid`` without a
       handshake also breaks the AXI4-Stream rule for a receiver that is out
       of reset, and the core ports are budgeted as synchronous 550 ps paths,
       so the SoC's timing and crossing checks will not cover this edge.
     - high
     - None in the design. No port may accept a transfer while the logic
       behind it is in reset, so the readies must be low at the first core
       edge after the fall, which a fall taken at a core edge cannot give. A
       core edge inside the window of the fall may see either value, and the
       interface states that a transfer taken then is dropped. The port is
       the stream's source and is in reset, so it drives ``rd_tvalid`` low as
       AXI4-Stream asks of a source in reset. The interface's Resets section
       now names the path from ``mc_rst_n`` to the core ports as
       asynchronous to the core clocks.
     - Not run. A zero-delay bench cannot show it. The top's crossing check
       must report the path from ``mc_rst_n`` to every ``coreN_desc_ready``,
       ``coreN_wr_tready`` and ``coreN_rd_tvalid``, and ``+test=mc_reset``
       must check the read stream against the AXI4-Stream rules.
   * - S. TIMING4 changes RL from 20 to 13 while CTRL.ENABLE is 0 and no
       data is in flight, and the next write sets CTRL.ENABLE with a read
       page hit waiting. The plan holds column readiness only until the
       longest data phase picked before the change has ended, so nothing
       holds this read, and its RD16 reaches DFI within about 10 cycles of
       the change. The interface allows no RD16 or WR16 before 36 cycles
       after it. The two rules agree only when an RL or WL of 31 is picked
       in the cycle of the change (2 + 31 + 2 + 1 = 36), so a bench written
       from the interface fails an RTL built to the plan, or the RTL holds
       longer than the plan says.
     - low
     - The design holds column readiness for 31 cycles after any change of
       RL or WL. The plan stated the reason as the rule and now states the
       31 cycles.
     - Not run. ``+test=regs`` with TIMING4 written while nothing is in
       flight and CTRL.ENABLE set in the next write, checking the first
       RD16 against the rule that is kept.
   * - T. The ``axil_bvalid`` of a TIMING4 write rises at ``cfg_clk`` edge E,
       or ``cfg_rst_n`` falls just before E. The plan's second copy stage
       lines the timings up with CTRL.ENABLE at the scheduler's register, so
       a pick in the ``mc_clk`` cycle that starts at E still uses the old
       enable and the old timings and reaches DFI at E + 2. The interface
       says that the change applies to commands picked after E, so a
       verifier expects the new values for that command and, after
       ``cfg_rst_n``, no port command at all. For ``cfg_rst_n`` the register
       flops take the reset through the synchronizer and up to two
       distribution stages, one to three ``cfg_clk`` edges after the pin
       falls, not at the first edge. The interface gives no boundary in DFI
       cycles, which ``+test=cfg_reset`` needs to tell a command picked
       before the change from one picked after it.
     - low
     - open
     - Not run. ``+test=cfg_reset`` and ``+test=regs``, once the interface
       names the first DFI cycle whose command uses the new values.
   * - U. WEIGHTS is 4, 4, 1, 1, 1, 1, 1, 1. The head of port 2 is a row
       miss in bank 9, where port 3 streams page hits, and port 2 still has
       its one credit. The round cannot end while port 2 waits with credit,
       which lasts at least until its head expires (A + 3 = 259 cycles) and
       its row opens. Ports 0 and 1 spend their four credits in about 16
       cycles, after which none of the seven other ports has credit and they
       share the column commands by round robin. Over the next 240 cycles
       ports 0 and 1 get about 17 of the 120 column slots each instead of
       37 (4/13). When port 2's row opens and its credit is spent, the round
       ends and port 3's next head is the row miss with fresh credit, so
       while two ports share a bank the rounds hardly end and WEIGHTS has
       almost no effect on any port. The share check of ``+test=registers``
       used banks of their own and could not see this.
     - medium
     - Fixed after RTL freeze. A round now ends in the cycle after no port
       that has a page hit waiting in its head slot, or a request at the head
       of its queue while the slot is empty, has credit left. A head that
       waits for a row change no longer holds the round open. The
       interface's WEIGHTS row and the plan's scheduler rules say so.
     - ``+test=registers`` (ports 2 and 3 on rows 0x0901 and 0x0902 of bank
       9, the other six on banks of their own, 13 row changes in 4,000
       cycles): ports 0 and 1 took 603 of 1,987 RD16 each against 611.4
       (4/13), pass. On the scheduler of commit d49a326 they took 298 of
       1,980 each, and the run failed.
