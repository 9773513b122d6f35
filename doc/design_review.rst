WAZN-PFE design review
======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
revised plan followed. The changes made to the architecture after the reviews
are listed last, each with the case that called for it. Each row gives the
failing case, its severity, the fix or the reason for none, and the bench run
(``test=...``) or Murphi model that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Demand A for line L is at C1 in cycle t, and a second demand or a
       prefetch probe for L is at C1 in t+1. Both miss the miss-queue match,
       because A allocates only at C5, so L gets two entries, two reads and
       two ways. Five misses accepted while one entry is free reach C5 with
       no entry.
     - serious
     - Same-set work is serialized by the interlock at C1, and the C1 match
       covers every entry's line and victim line. A matching prefetch is
       dropped, a matching demand merges or waits in the retry slot. A miss
       that finds no entry at C4 changes nothing and retries, so no credit
       is needed.
     - Murphi pipeline model; ``test=hazards``
   * - R2
     - Demand X misses in set S and picks way 5. Its set write waits behind
       a stream of lookups, and demand Z to S reads the old way 5 after X has
       left the pipeline, so two fills target (S, 5).
     - serious
     - Every operation writes its own set at W, which has the port before
       any lookup. The interlock keeps a younger lookup of S out of C1 until
       that write is done.
     - Murphi pipeline model; ``test=hazards``
   * - R3
     - Demand A evicts dirty line Y. Y's write-back waits behind prefetches,
       a demand for Y misses, and its read reaches the controller first, so
       stale data is returned.
     - serious
     - The entry keeps Y as its victim line until the write-back is issued.
       A read of Y waits in a retry slot and raises the write-back above
       demand reads. The controller keeps the order of requests to one
       address.
     - Murphi message model; ``test=hazards``
   * - R4
     - A fabric write hits a clean line whose reused bit and RRPV do not
       change. No set write happens, the line stays clean, and the write is
       lost at eviction.
     - serious
     - An operation writes its set whenever anything in it changes, and
       clean to dirty is such a change. No update is ever dropped.
     - ``test=hazards``; ``test=model`` (directed cases of the reference
       model)
   * - R5
     - Sampled sets chosen by set index [2:0] = 0 lie inside line in region,
       so only 4 of 32 offsets and 1,024 of 8,192 signatures ever train.
     - serious
     - Sampled sets are those with addr[13:11] = 0.
     - reference model's sampler. The bench checks predictions only through
       legal replacement, so it does not cover this at the ports.
   * - R6
     - With a prediction read on every lookup, each single-port counter
       table is read in every cycle and updates never get the port.
     - minor
     - One counter cycle in eight is kept for updates. A lookup in that
       cycle gets no prediction.
     - ``test=workload`` (full throughput with prediction on)
   * - R7
     - ``rst_n`` alone in mid-traffic: an old fill with tag 3 arrives after
       the reset and matches a new entry 3, and ways left fill pending or
       random after power-up are never repaired.
     - serious
     - An init walk clears every macro after ``rst_n`` with ready held low.
       Fills from before the reset are discarded, counted and answered with
       ``DISCARD`` until ``mc_fill_idle`` is seen (second review, case 5).
     - ``test=reset_clk``; Murphi message model with a reset
   * - R8
     - MBIST started over the TAP during traffic switches the SRAM
       multiplexers under live lookups. A TAP reset in mid-March leaves
       words of all ones that pass parity and look dirty.
     - serious
     - MBIST start drains the pipelines and queues with ready low, and the
       init walk runs when MBIST ends or stops.
     - ``test=mbist``; ``test=reset_tck``
   * - R9
     - ``hresetn`` asserts while an AHB write to a ``clk``-domain register is
       in the crossing, and the ``clk`` side writes the reset values of
       address and data.
     - minor
     - The crossing completes or cancels a transfer in flight, and its
       holding registers have no reset.
     - ``test=reset_hclk``
   * - R10
     - The 288 feedthrough flops take ``rst_n``, so a reset of this slice
       zeroes the GPU read-return bus passing through.
     - minor
     - The feedthrough flops have no reset.
     - every bench run checks the feedthrough, ``test=reset_clk`` through
       resets of ``clk``
   * - R11
     - The kit's Liberty already counts 2.52 mW per fakeram, and adding the
       specification's 2.5 mW counts it twice. Over the tag row the macros
       alone draw about 1.8 W/mm2, and with each bump taken as a single
       source point the drop exceeds the limit of 2.4% at full load.
     - serious
     - Macro power is counted once, with a project check that each macro
       meets the specification's figure. Bumps are modelled as pad
       footprints on M9, and the straps over the tag row are widened. The
       drop is derived in the specification (Sizes and margins).
     - ``signoff`` ir at the first full pass; project check of each macro's
       power
   * - R12
     - MBIST control and status flops on ``tck`` sit in the chains, but
       ``tck`` is a separate clock in shift, so every ``tck`` bit in a chain
       shifts wrongly.
     - serious
     - MBIST control and status live on ``clk``. Only the TAP stays on
       ``tck``, out of the chains, held in Test-Logic-Reset in shift.
     - scan shift simulation of every chain on the final netlist
   * - R13
     - ``tap_tdo`` launches on the falling edge, and an output delay of
       20 ns counted from the rising edge leaves no time.
     - minor
     - The output delay of ``tap_tdo`` counts from the falling edge, with
       its reason in the constraints.
     - ``signoff`` timing in every mode
   * - R14
     - In shift, ``hclk``'s shallow tree launches into ``clk``'s deep tree,
       so an ``hclk`` to ``clk`` link in a chain misses hold by about 85 ps.
       Lockup latches were planned only from ``clk`` to ``hclk``.
     - minor
     - A lockup latch at every crossing between the two, in both
       directions.
     - ``signoff`` hold in shift mode; scan shift simulation
   * - R15
     - MX does not turn a fakeram's pins, which all lie on one vertical
       edge. Counter tables side by side face each other's backs across a
       4 um gap.
     - minor
     - Every macro faces the logic or a channel of at least 10 um. MX only
       moves the read-data end.
     - floorplan check script (macro orientation and channels)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - Line L is dirty. Miss X in L's set enters C1 in cycle 1, and a read
       of L in cycle 3 matches nothing. X evicts L at C4 and writes at C5,
       and with the plan's forwarding the read misses and allocates. Demand
       reads go before write-backs, so the read of L reaches memory before
       L's write-back.
     - serious
     - Shown. Fixed by the same-set interlock: the read cannot enter C1 until
       X has written the set, and it then matches X's victim line and waits
       for the write-back. The suggested compare of victim lines against
       younger requests is not needed, since no younger request of the set
       is in flight.
     - Murphi pipeline model; ``test=hazards``
   * - S2
     - With ``tck`` idle, synchronous TAP resets cannot act, so the MBIST
       run level can come up set at power-up and start a test by itself.
     - serious
     - Shown. Every TAP flop, the MBIST run level included, resets
       asynchronously from ``trst_n``.
     - ``test=reset_tck`` (``trst_n`` with ``tck`` stopped)
   * - S3
     - A miss with a dirty victim needs two miss-queue entries but reserves
       one. With 12 prefetches and three demands waiting the last credit is
       taken, C5 needs two entries, and the bank hangs.
     - serious
     - Shown. One entry holds both the missed line and its victim line, the
       C1 match covers both, and the entry is freed when the fill has
       completed and the write-back has been issued.
     - Murphi message model; ``test=hazards``
   * - S4
     - With the plan's bypass, request B one cycle behind A is in C4 when A
       writes at C5, so B misses the forward and overwrites the set from its
       old copy.
     - serious
     - Shown. The bypass is removed and the same-set interlock keeps B out
       of C1 until A's write, rather than adding a forward into C4.
     - Murphi pipeline model; ``test=hazards``
   * - S5
     - After a reset of ``clk`` an old fill can complete a new miss. The
       4-bit tag has no room for an epoch bit, and no drain window has a
       safe length.
     - serious
     - Shown. The controller's ``mc_fill_idle`` input ends the drain, and
       ``fab_req_ready`` stays low until it is seen.
     - ``test=reset_clk``; Murphi message model with a reset
   * - S6
     - Hits hold miss-queue credits from C1 to C5, so with prefetch active
       they run short and demand throughput falls to 0.4 requests per cycle.
     - serious
     - Shown. Lookups take no credit. A miss that finds no entry changes no
       state and retries from C1.
     - ``test=full`` (hit throughput with 12 prefetches and two demand
       misses outstanding)

Model checking
--------------

The Murphi models of the miss-handling messages and of one bank's pipeline
found these faults in the revised plan. Each is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A prefetch of L0 evicts dirty L1 into one entry. A demand for L1 waits
       in the retry slot, re-enters after the write-back, finds no victim and
       waits again. The fill of L0 arrives, but its completion is never
       admitted, because nothing of the retry slot's set may enter C1.
       Deadlock.
     - serious
     - A retry slot holds back demands and probes of its set, never fill
       completions, which pass under the ordinary interlock.
     - Murphi message model (liveness) and pipeline model (deadlock);
       ``test=hazards``
   * - M2
     - A demand for L matches a fill-pending prefetch entry at C1. The fill
       is taken, and its ``FILL_PREFETCH`` is queued at once, before the
       demand merges at C5. The entry then frees, and the requester is never
       answered.
     - serious
     - The fill command is sent by the fill-completion operation at its own
       C4, after it has won the tag port. The interlock keeps that operation
       behind the merging demand of the same set, so the command it sends is
       already ``FILL_READ`` or ``FILL_WRITE``.
     - Murphi message and pipeline models; ``test=hazards`` (demands racing
       the prefetches of a region)
   * - M3
     - A bank has a demand in each of C1 to C5 while the miss queue is full.
       They reach C4 one a cycle and each needs the retry slot, so the
       second finds the single slot full and is lost.
     - serious
     - Four retry slots per bank, and a demand enters C1 only while the bank
       has more free slots than demands in flight. Demands to one set leave
       the slots in order.
     - ``test=full`` (misses while the miss queue is full). Found by a
       larger pipeline model that does not finish in five minutes, so no
       model run covers the fix.
   * - M4
     - ``db_cmd_ready`` is low. Entry e's fill completes and e is freed while
       its fill command still waits in the command FIFO. A new miss reuses
       e, its fill replaces the data banks' beat of tag e, and the old
       command then writes the new line into the old line's way.
     - serious
     - An entry is freed only once its fill command has been taken by the
       data banks as well.
     - Murphi message model; ``test=full`` (``db_cmd_ready`` held low)
   * - M5
     - A prefetch evicts dirty L1, and its ``VICTIM_READ`` waits in the
       command FIFO. The write-back is requested first, and the controller
       reads an empty write-back buffer.
     - serious
     - A write-back becomes eligible only when its ``VICTIM_READ`` has been
       taken by the data banks.
     - Murphi message model; ``test=full``
   * - M6
     - After a reset of ``clk`` an old fill is answered with ``DISCARD``,
       which waits while ``db_cmd_ready`` is low. ``mc_fill_idle`` rises, the
       drain ends and traffic resumes. A new read with the same tag fills,
       and the old ``DISCARD`` then drops the new beat.
     - serious
     - The drain ends only when ``mc_fill_idle`` has been sampled high and
       no ``DISCARD`` is left to send.
     - Murphi message model; ``test=reset_clk``
   * - M7
     - Both banks reach C4 wanting the last free entry, and each sees it
       free, so one allocation at C5 finds no entry.
     - serious
     - Entries are offered at C4 from registered offers. Bank 0 takes the
       lowest offered entry, bank 1 the highest, and bank 1 is offered one
       only if two are offered or bank 0 does not allocate.
     - Murphi pipeline model; ``test=hazards`` (two banks missing in one
       cycle)

Changes after review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Requests alternate banks and every hit writes its set. A bank's C1
       lookups fall in cycles t, t+2, t+4, and the C5 write of the lookup in
       t falls in t+4, the same cycle parity. The write takes the port, so
       the bank cannot start a lookup every second cycle, and one request per
       cycle fails.
     - serious
     - The set write moves to W, the cycle after C5, which falls between the
       bank's lookups.
     - ``test=workload`` (``accept_per_kcycle``)
   * - C2
     - A demand waits in a retry slot for a free entry under steady misses.
       Every entry that is freed goes to a newer demand that reaches C4
       first, so the waiting demand never gets one.
     - serious
     - While any retry slot waits for a free entry, a new demand or a probe
       allocates only if two or more entries are free, and a demand from a
       slot may take the last.
     - ``test=full``; ``test=random``
   * - C3
     - Demand reads are issued lowest entry first. Under steady misses the
       low entries are refilled and issued again and again, and a read in a
       high entry waited 5,000 cycles in simulation.
     - serious
     - Within each class but the prefetches the issue unit starts its search
       after the entry it loaded last in any class and wraps round.
     - ``test=random``; ``test=workload``
   * - C4
     - Entry e's write-back is taken at edge a and e is freed. A new miss
       with a dirty victim reuses e, and its ``VICTIM_READ`` can reach the
       data banks at edge a+2 and overwrite write-back buffer e before the
       controller has read the old line.
     - serious
     - The controller must take a write-back's data before the second edge
       after it took the request (interface document, Memory controller).
     - testbench memory-controller model (write-back data taken at
       acceptance)
   * - C5
     - A prefetch whose fill returns with an error is answered with
       ``FILL_ERROR`` and requester ID 0. If the fabric also uses ID 0, the
       data banks report the error to a requester whose read is fine.
     - minor
     - ID 0 is reserved for the block's own commands, and the fabric never
       sends it.
     - ``test=errors``
   * - C6
     - The data banks find a fabric write's data by requester ID, but the
       commands for one ID do not come in acceptance order (a miss answers
       after a later hit), so two outstanding writes of one ID are
       ambiguous.
     - minor
     - The fabric keeps at most one request per requester ID outstanding.
     - testbench fabric driver (no open ID is reused)

Clock tree and closure
----------------------

The full passes brought faults of the physical design to light that the
plan did not foresee. Each row gives the case from the run that showed it,
the fix, and the check that judges it. Figures from runs F1 to F3 are in the
runs record.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - #
     - failing case
     - severity
     - fix
     - judged by
   * - K1
     - Hold met after the tree on placement estimates, but missed after
       routing: -9.4 ps at SS and -15.4 ps at FF in run F2. The global
       router lays the clock nets of the gated subtrees of tag pipeline 0
       40 to 120% longer than their bounding boxes, so with its estimates
       those subtrees come 15 to 18.5 ps later at FF than on placement
       estimates, against 8 ps for the ungated tree and 5.5 to 6.6 ps for
       tag pipeline 1.
     - serious
     - Hold is repaired after the tree on placement estimates and again in
       the ECO on the extracted route, where the routed clock is known.
     - sign-off's slack check in every mode
   * - K2
     - Hold repaired on global-route estimates does not converge. The
       router lays the clock nets differently each time, and three rounds
       of repair and route gave -67.3, -37.2 and -45.3 ps at FF on run F3's
       tree, while setup fell to -26.4 ps. Inside the incremental route the
       repair's estimates disagree with the finished route (1,211 buffers,
       setup -103.4 ps).
     - serious
     - No hold repair at global route, which repairs setup, slew and
       capacitance only.
     - the global-route figures of each pass
   * - K3
     - The south-east SRAM group was clocked 4.7 ps ahead of its flops
       after the tree instead of 40 ps, and after routing 3 to 5 ps behind
       them. A stepwise search from a fixed stage delay of 24 ps stopped on
       a poor chain length.
     - minor
     - Every chain length from none to four stages is measured for each
       group and the nearest to 40 ps is kept. A stage adds 13 to 17 ps at
       FF.
     - the clock report of the tree stage
   * - K4
     - The scan-enable nets of tag pipeline 0 reached sign-off 121 ps over
       the 320 ps slew limit. The resizer skips nets held constant, and the
       func constraints hold ``scan_en`` at 0.
     - serious
     - Slew and capacitance are repaired with every case analysis lifted,
       at global route and in the ECO.
     - sign-off's electrical check
   * - K5
     - Two port registers were 67.4 ps from the mean clock arrival after
       routing (limit 53.3 ps), though within 28 ps after the tree. Moving
       them on global-route estimates chased the router's noise: 122 moves
       in run F3 emptied leaf nets, and the detailed router stopped on their
       drivers (DRT-0222).
     - serious
     - Port registers move after the tree and in the ECO on the extracted
       clock. A leaf net left without a register loses its buffer.
     - sign-off's clocks check
   * - K6
     - The ECO's detailed route stopped on pins without an access point
       (DRT-1231) next to new hold buffers, on nets that kept their wires.
     - serious
     - The nets of every cell within 1 um of a changed cell in its row are
       rerouted. Should the router still stop, the nets around the pins it
       names lose their wires too and it runs again, twice at most.
     - the ECO's router violations and sign-off's routing check
   * - K7
     - Connections changed by script under a running incremental route stop
       the resizer (EST-0104).
     - minor
     - Port registers move only after the last repair of a stage.
     - the stage's own run
   * - K8
     - The ECO judged every endpoint and pin met on its own extraction, and
       sign-off found one hold endpoint at -2.6 ps at FF and scan-enable pins
       over the slew limit (run F3). The repair session had no estimates for
       the nets it made (EST-0027), so it took them as wire-free.
     - serious
     - The repair session makes placement estimates once the fillers are
       gone and reads the extraction over them. A second round extracts the
       first round's route and repairs what is left: hold below +2 ps with
       6 ps of margin, and slew with 20% of margin. Its extraction of F3's
       final layout gave the same hold miss (-2.6 ps) and the same 70 pins
       as sign-off.
     - the second round's figures and sign-off's slack and electrical checks
   * - K9
     - The scan-enable nets fan out to 60 to 90 flops from one BUFx24.
       Routed, their wires set the slew: a driver switches in 40 to 80 ps and
       its far loads in up to 342 ps at FF (limit 320 ps). The resizer judges
       these nets by its own wire estimate and leaves them alone (45 of 70
       pins still over after its repair on F3's layout).
     - serious
     - The ECO splits every net with a scan-enable pin over 240 ps into
       groups of at most 24 loads along the longer side of their box, each
       driven by a BUFx4f at its centroid (32 nets and 111 buffers on F3's
       layout, no pin over on estimates). From release 1.2 the stitch caps
       the fanout at its cause: the scan-enable pins are cut by location
       into groups of at most 24, each behind a BUFx4f at its centre, and
       the resizer buffers ``scan_en`` into the 512 group drivers. The
       ECO's split stays as a guard.
     - sign-off's electrical check
   * - K10
     - The tree builder hangs a few registers on nets that also drive clock
       buffers. One, on a trunk net of the c4 gate of tag pipeline 0 that
       spans 37 um, had 66.6 ps of clock slew at TT (limit 60 ps, run F3).
     - minor
     - After the tree, such a register moves to the nearest leaf net of the
       same gate if its driver is within 15 um (two of three on F3's tree;
       the third, 30 um from a leaf, stays and passed).
     - sign-off's clocks check
   * - K11
     - The M8 straps over the tag row counted up from its lower edge and
       left the top 10 um of the core without M8. Both rails' worst drop lay
       in the top row there, between the tag macros (VSS 2.36% in run F3,
       above the 2.35% mark).
     - minor
     - The upper M8 straps count down from the core's top edge, the last
       pair ending 0.5 um below it.
     - sign-off's ir check
   * - K12
     - The clock report took every arrival modulo half the period, which
       folded SS latencies over 533 ps and gave an SS skew of 533 ps in run
       F3.
     - minor
     - Half the period comes off only for registers behind an odd number of
       inverters.
     - the clock report of the tree stage
   * - K13
     - The ECO's retry on DRT-1231 reads the pin's name from the session's
       log, which OpenROAD writes late: in run F4 the line was not yet in
       the file, so the first retry unrouted 9,818 nets around every changed
       cell, and the router stopped again on the same pin an hour later.
     - serious
     - The cause, read off F8's databases: the scan flops' D, SI and SE
       pins and the clock gates' CLK pins have shapes on M2, which the
       router may join with a planar wire anywhere along the pin. Two of the
       three pins named in F8's first round (scan inputs) had a 9 nm stub,
       kept from the route stage, that met the pin on the edge of a worker
       box of the router's third iteration (boxes of 3.990 um, offset by
       five gcells), while the pin's access point lay 81 nm away in the
       box before; the third, a scan enable, has an M2 shape of 1.018 um
       across such an edge. A worker that finds a pin through a kept wire
       and none of the pin's access points in its box stops (DRT-1231,
       raised where the worker sets up each net's pins). Since
       f9f571c every net on such a pin loses its wires before a round's
       route (23,116 nets in F8's first round), so that the router joins
       them where its own session puts their access points, as in every
       route stage. In trial E1, which took F8's routed database through the
       ECO again, the first round's route passed the third iteration
       without a stop, and in run F10, the release 1.1 pass, both rounds
       routed with 0 violations and no stop (closed).
       Moving the named cells (F4 to F7) and a reroute in the same session
       (F8) had failed. The route and reroute steps of 7aa5c52 stay for any
       stop left.
     - the ECO's retries and router violations
   * - K14
     - Setup repair at global route judges the nets that slew repair has
       just changed on the incremental route's parasitics, which are
       optimistic until estimated again. Replayed on F5's tree database, the
       worst path (``c3_data[508]`` to ``c4_conflict`` in tag pipeline 0)
       read -75.3 ps before repair, -19.8 ps once slew repair had buffered
       its long nets, +13.2 ps after setup repair and the end of the
       incremental route, and -90.3 ps once the parasitics were estimated
       again from the global route.
     - minor
     - In run F5 the ECO closed the path on the extraction of the routed
       layout (-78.0 ps before its first round, +10.8 ps before its second,
       +13.8 ps at sign-off). Since commit 9213667, after the release, setup
       repair at global route repeats on fresh estimates while setup is
       negative, three rounds at most. The stage run alone on F5's tree
       database then ended at +8.3 ps after one more round (11 cells
       resized, 68 s). In run F6, the first whole pass with it, the stage
       ended at +6.3 ps after one more round.
     - the global-route stage's figures against its repair's own
   * - K15
     - The worst setup path launches from the gated ``rd_clk`` subtree of tag
       pipeline 0 and is captured on the ungated ``clk_regs`` tree: at global
       route of run F5 the launch clock arrived 111 ps after the capture
       clock at SS. The tree's long-wire repair put two BUFx24 on the branch
       to that clock gate, and the capture clock passes eight delay buffers
       ahead of the ``clk_regs`` root.
     - serious
     - Since release 1.1 every gate of more than 64 registers is copied per
       group of nearby registers and placed at the group's centre, the
       builder's delay buffers are trimmed where their branch ends late,
       and early gates get pads (specification, section Clock tree). In
       run F6 the tree's skew at SS was 55.2 ps and tag pipeline 0's gated
       branches sat at the early end; the path was no longer the worst.
     - setup at SS, and the clock report's skew at SS (110.6 ps in F5,
       55.2 ps in F6)
   * - K16
     - The skew of the routed clock is twice the tree's: in run F6, 107.9 ps
       at SS on the ECO's extraction against 55.2 ps after the tree. The
       latest registers, in tag pipeline 0, sit 22 to 25 um from the leaf
       buffer that drives them, and the wire adds 40 ps. Of the 1,625
       clock buffers, 218 stand more than 10 um from the centre of their
       sinks once legalized, in the crowded rows of the tag pipelines.
     - serious
     - Open. The builder leaves its leaf buffers at the points of its
       H-tree: on F6's tree database 155 of the 1,320 leaf buffers stood
       more than 10 um from the centre of their registers. In trial T12 the
       tree stage moved each leaf buffer to that centre before the
       legalization, and 3 stayed more than 10 um away, with the tree's
       skew at SS 53.2 ps instead of 55.8 ps on placement estimates. The
       change is not in the flow, and no routed layout has it yet. Since
       release 1.1 the leaf buffers stand at their registers (74d6b2a) and
       the ECO trims the routed skew with delay buffers at the early leaf
       nets (feb8e2e): in run F10 the routed skew at SS was 67.7 ps before
       the trim and 58.5 ps after the second round, against 60 ps (met,
       with 1.5 ps to spare).
     - the ECO's clock report on the extracted route
   * - K17
     - The clock gates added in release 1.1 bring their enables onto the
       critical paths, since a gate's clock arrives at its own pin up to
       115 ps ahead of the registers below it. In run F6 the worst setup
       endpoints after the tree were the enables of a miss-queue entry
       gate (+6.6 ps) and of a region-trainer queue gate, and at global
       route a tag pipeline 0 victim register and the miss-queue and
       arbiter head gate enables (+6.3 to +9.6 ps).
     - minor
     - Repair sizes these paths like any other. Placing the copied gates
       and the RTL gates near their enable logic rather than only at their
       registers' centre is not done.
     - setup at SS

Release 1.1 plan: clock power and insertion
-------------------------------------------

The plan for release 1.1 is written from the power breakdown of run F5 in
the specification (section Power), read by ``scripts/power_breakdown.py``
from sign-off's power report. Of the 62.99 mW, the macros draw 37.82 mW and
are left as they are, since the drop at full load rests on their accesses.
The standard cells draw 25.16 mW, and 19.35 mW of that is the clock: 10.18 mW
in the flops (almost all of it internal power at the clock pin) and 9.17 mW
in the 1,875 clock-tree buffers, of which the 1,327 BUFx8 leaves draw
6.40 mW and 6.88 mW is spent ahead of every clock gate. Hold buffers
(0.22 mW), clock gates (0.03 mW) and leakage (0.11 mW) give nothing to win.
The 5,986 flops on ``clk`` with no clock gate draw 7.56 mW, against 2.59 mW
for the 6,081 behind one. The largest ungated group is the miss queue's
1,237 flops (1.43 mW), whose outputs toggle 0.003 times a cycle on average.

The clock report of F5's tree stage adds the second half of the case. The
mean ``clk`` insertion at SS is 480.5 ps with 110.6 ps of skew. The eight
tag-pipeline gates drive 464 to 512 registers each through four levels of
their own, and the builder pads every other branch to their depth with 50
delay buffers (BUFx12f): eight ahead of the ``clk_regs`` root, ten to
thirteen ahead of the small region gates, which then end up 50 ps later than
the gates they were balanced to. The clock gates sit on a tree of their own
(47 sinks, 230 um of wire a sink on average, groups of four within 168 um)
with two BUFx24 of long-wire repair on one branch. The port's BUFx2 driver
takes 80 ps to reach the root buffer at the core's centre.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - #
     - change
     - basis
     - judged by
   * - P1
     - Clock gates of more than 64 registers are copied, one copy per group
       of nearby registers found by halving the group along its longer
       side, each at its group's centre, with the original's enable and test
       enable.
     - Removes the deep gated subtrees that set the padding of every other
       branch (K15).
     - the tree stage's clock report at SS and FF
   * - P2
     - A BUFx24 beside the ``clk`` port drives the wire to the root.
     - 80 ps from the port to the root buffer in F5.
     - the same
   * - P3
     - Leaves of at most 14 registers within 30 um, clock gates grouped by
       four within 30 um, and the tree in SLVT.
     - Fewer leaf buffers for the same slew, shorter wires to the gates, and
       less insertion for the same structure.
     - buffer count, clock report, SLVT share
   * - P4
     - A delay buffer is taken out where the registers below it end later
       than the clock's mean by more than half its delay.
     - Padded branches ended up the latest of the clock in F5.
     - skew at SS
   * - P5
     - The miss queue's payload registers are gated per entry by their own
       write conditions, through the clock-gate wrapper with ``scan_en`` as
       test enable.
     - 1.43 mW of clock-pin power for registers that hold.
     - the locked bench, equivalence, mutants, power at TT
   * - P6
     - The ECO reports the routed clock on its extraction, as the tree stage
       does on placement estimates.
     - The insertion and skew targets hold for the routed clock too.
     - the ECO's clock report

Release 1.1 outcome
-------------------

Run F6 built the plan from a fresh clone (runs record, sixth pass). Each row
gives what the change did there against run F5.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - #
     - outcome in run F6
     - still open
   * - P1
     - 22 gates became 100 (78 copies). The tag-pipeline branches no longer
       set the builder's padding, and the mean ``clk`` insertion after the
       tree fell from 480.5 to 324.8 ps at SS.
     - copies placed by their registers only, which brings the enables
       onto the critical paths (K17)
   * - P2
     - The port buffer took 34.6 ps off the mean on F5's placement (trial
       T3).
     -
   * - P3
     - 1,651 clock buffers instead of 1,820, 1,696 SLVT cells (2.39%), and
       8.20 mW in the clock buffers instead of 9.17 mW.
     -
   * - P4
     - 15 of 46 delay buffers trimmed and 19 gates padded; skew after the
       tree 55.2 ps at SS and 37.1 ps at FF (110.6 and 58.1 ps in F5).
     - 111.7 ps at SS on the routed clock (K16)
   * - P5
     - Widened beyond the miss queue to the tag arbiters and the region
       trainer: 49 gates over 1,990 registers. 8,071 of 12,267 flops are
       behind a gate (6,081 in F5), and the flops draw 7.96 mW instead of
       10.18 mW. Bench, coverage, equivalence and mutants pass.
     - two new mutant survivors (below); the counters and the state with
       a synchronous reset are left ungated
   * - P6
     - The ECO reports the routed clock: mean 313.3 ps at SS and 180.2 ps
       at FF, skew 111.7 and 63.7 ps.
     -

Power at TT is 60.00 mW against the goal of 58.0 mW. Of the 2.99 mW that
came off, 2.22 mW is in the flops and 0.97 mW in the clock
buffers, while leakage rose by 0.08 mW with the SLVT tree. The 3,996 ungated
``clk`` flops left draw 5.25 mW, and the largest groups are the tag
pipelines' stage registers (483 each, 0.1 toggles a cycle), the data-bank
command queue (524), the feedthrough (288, toggling every other cycle) and
the registers block (441, 384 of them event counters with a synchronous
reset). Gating the
counters would need the reset folded into the enable, as the log gate of
the registers does.

Setup at SS rose to +34.8 ps at sign-off (+13.8 ps in F5), and hold at FF to
+4.5 ps (+1.3 ps). Hold buffers fell from 7,032 to 3,949.

The mutant draw moved with the new RTL. Two survivors are new, and the
locked bench cannot be given the test that would kill them:

- mutant 110, ``|(bits & (prefix << 1))`` stuck at 1 in ``train_table``:
  every training write-back that misses the table writes, even for a
  single-line footprint. The bench never retires a single-line region that
  would then be seen at the ports.
- mutant 34, ``retry_slot == RETRY_W'(i)`` inverted in the enable of the new
  retry-slot gate of the tag arbiter: when a retry from a slot fails again,
  the slot keeps its old wait reason and miss-queue entry. The bench has no
  case where a retried demand fails again with a different reason or entry.

Release 1.1 second pass plan
----------------------------

Run F6 left two items open: the clock slew on nine leaf nets of tag pipeline
0 with the routed clock's skew (K16), and power at 60.00 mW against 58.0 mW.
The power plan is written from F6's own power report, read register by
register: sign-off's ``power/instances.tsv`` for each ungated ``clk`` flop
with the toggle rate of its output from sign-off's activity, summed over the
bits of each register. The registers below draw 2.62 mW of the 5.25 mW of
the ungated flops, and each holds its value in most cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - registers in run F6
     - flops
     - mW
     - load condition, and the gate's enable
   * - data-bank command queue, ``store``
     - 448
     - 0.50
     - a push to the place; one gate a place (16), enable a push offered by
       the bank at that place, bypassed or not
   * - registers block, event counters
     - 384
     - 0.45
     - an event, a carry or the clear; two gates a counter (24), the low
       four bits on an event, the upper 28 on a carry out of the low four,
       both on the reset and the clear
   * - tag pipelines, C2 to C5 registers
     - 758
     - 1.03
     - a valid stage before; the C2 registers behind a new gate on
       ``c1_valid``, the C3 registers behind the data gate on
       ``c2_valid``, the C4 registers behind the C4 gate on ``c3_valid``,
       the C5 registers behind the C5 gate on ``c4_valid``
   * - dead-block sampler queue and stages
     - 257
     - 0.30
     - a sample taken, admitted or moved; five gates
   * - region trainer requester counters
     - 128
     - 0.15
     - an issue or first use of the requester, or the clear; one gate a
       requester (16), without the stall in the enable
   * - region trigger walk and line
     - 71
     - 0.08
     - the LEVEL, BUDGET and WALK states; two gates
   * - dead-block counter queue
     - 56
     - 0.06
     - an update from the sampler; one gate
   * - memory-issue outstanding counts
     - 48
     - 0.06
     - an issue, a fill or the reset; one gate

Every register keeps its own load condition behind the gate, and every gate
is the clock-gate wrapper with ``scan_en`` as its test enable. The C4
registers of the tag pipelines had no load condition: they load every cycle
and are read only under ``c4_valid``, and C3 holds still while it is empty,
so they hold the same value whether the gate is open or not. The memory
issue's address registers (60 flops, 0.07 mW) stay ungated, since their load
condition comes from the memory port's ready late in the cycle; so do the
feedthrough (0.60 mW, loading every other cycle) and the tag pipelines' C1
registers, whose load condition is the tag port's grant.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - #
     - change
     - basis
     - judged by
   * - P7
     - The clock gates of the table above: 67 gates over 2,150 registers.
     - 2.62 mW in flops that hold, and the leaf buffers that clock them.
     - the locked bench, coverage, equivalence and mutants; power at TT
   * - P8
     - Each leaf buffer of the tree moves to the centre of its registers
       before the tree is legalized (K16, trial T12).
     - 155 of 1,320 leaf buffers more than 10 um from their registers on
       F6's tree, 3 after the move.
     - clock slew at TT, the routed clock's skew at SS

Run F7 built P7 and P8 from a fresh clone of d254634 (runs record, seventh
pass). After the tree the skew at SS was 46.1 ps, no leaf buffer stood more
than 10 um from its registers, and on the route's extraction the skew was
67.7 ps (111.7 ps in F6). The first ECO round's router then stopped three
times on DRT-1231 (K13: the retry ran for the first time, moved one of the
five cells and failed at its bound), so no sign-off, power figure or check
of clock slew exists yet for P7 and P8.

Run F8 (runs record, eighth pass) repeated F7 to the digit up to the first
ECO round, whose route stopped on the same three pins; the reroute in the
same session ended with 1,681 violations, and the second round's route
stopped again, so the run was stopped and no sign-off ran (K13). Sign-off's
power check, run alone on the first round's database, gave 57.586 mW
against the goal of 58.0 mW (59.996 mW in F6): P7's gates bring the goal
within reach, with 0.41 mW to spare before the second round's buffers.

Routed clock skew after run F8
------------------------------

The tree stage balances ``clk`` on placement estimates, with the clock
wires at M5's resistance; the routed clock then drifts from that balance.
On run F8's route (its first ECO round's extraction, which equals F7's to
the digit) the skew at SS is 67.7 ps against the target of 60 ps, from
295.5 to 363.2 ps. Each of the 1,321 leaf nets of ``clk`` was compared
between the tree's estimate and the route's extraction (mean SS arrival of
its registers, read in a scratch session on the two saved databases):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - leaf nets
     - route minus tree
     - note
   * - all 1,321
     - -5.2 ps mean, 5.2 ps standard deviation
     - from -23.2 to +22.7 ps
   * - 143 ungated leaves
     - -9.0 ps mean
     - the earliest end, 295.5 to 298.5 ps: seven of the ten earliest leaf
       nets stand at x = 209 to 236 um, y = 56 to 86 um
   * - 1,178 leaves behind a gate or its copies
     - -4.7 ps mean
     - the latest end: the eight leaves of the write-data gate copy 3 of
       tag pipeline 0 (+18 ps, 355.5 to 359.5 ps) and of its copy 4
       (+22.7 ps), three levels below their gate

One register sets the latest arrival alone: ``g_bank[0].u_pipe.c3_data[45]``
at 363.2 ps on a leaf net whose registers average 351.9 ps. 233 registers
arrive before 303 ps and 47 after 356 ps, so a window of 56 ps holds all
but 280 of 12,057 registers.

The first round's full reroute in run F8 moved the routed clock again, to
294.0 to 369.2 ps (skew 75.2 ps at SS, 47.5 ps at FF): the skew of the
routed clock changes with each route of the clock nets.

The drift is neither one sign nor one place, so a uniform correction of the
tree's wire model would not remove it. The next attempt (P9) works on the
routed clock, in the ECO's first round after extraction and before timing
repair: a leaf net whose registers arrive more than 25 ps before the mean
takes a delay buffer ahead of its leaf buffer; a register more than 30 ps
after the mean moves to the leaf net within 25 um whose registers arrive
nearest the mean (as the port registers do); the buffers of a gated
subtree more than 30 ps late are upsized. Hold and setup repair follow in
the same round, and the second round measures the skew again on its own
extraction.

Of P9, the delay buffers were built (feb8e2e), in both ECO rounds: a leaf
net of ``clk`` whose earliest register arrives more than 57 ps before the
clock's latest register takes a BUFx2 beside its leaf buffer, ahead of it,
and the trim is measured again and repeated up to four times, since each
buffer takes load off the net above and its other leaves then arrive
earlier (61 leaf nets in the first pass on F8's route, 9 in the second, 1
in the third). A round whose skew is over 60 ps repairs even when its
timing is met. The register moves and the upsizing of late gated subtrees
were not built: the latest register stays where the route put it, and the
trim works from the early end only. On F8's routed database the trim
brought the skew at SS from 67.7 to 56.8 ps on the round's estimates; trial
E2 (runs record, ECO trials) measures it on the route.

Release 1.1 outcome: run F10
----------------------------

Run F10, a fresh clone of c77a1e5 with the locked limits beside it, ended in
``SIGNOFF PASS pfe: 28 passed`` (runs record, tenth pass). Against the
targets of release 1.1:

- Power at TT 57.677 mW against the goal of 58.0 mW (62.99 mW in 1.0).
  From sign-off's power report by group: macros 37.78 mW, flops 6.12 mW
  (10.18 in 1.0), clock-tree buffers 7.56 mW (9.17), clock gates 0.29 mW,
  hold buffers 0.13 mW, other logic 5.58 mW, standard-cell leakage
  0.21 mW. 10,225 of 12,267 flops (83.4%) are behind a clock gate, against
  49.6% in 1.0.
- ``clk`` at SS on the tree's estimates: mean 326.8 ps, skew 46.1 ps; on
  the extraction of the last route: mean 323.6 ps, skew 58.5 ps (FF 185.7
  and 35.7 ps); the SRAM groups 32.3 to 60.8 ps ahead of the flops at FF,
  reported apart. All within the targets of 350 and 60 ps.
- Setup at SS +28.7 ps in func, capture and bist; hold +12.0, +7.2 and
  +2.3 ps at SS, TT and FF; 4,067 hold buffers (7,032 in 1.0).
- Every other target of release 1.0 holds (README, Targets).

The ECO's skew trim is what meets the routed skew: the route took the
tree's 46.1 ps to 67.7 ps, and 80 delay buffers over the two rounds brought
it to 58.5 ps. Of plan P9, the register moves and the upsizing of late
gated subtrees were not built, so the latest register stays where the route
put it.

The mutant draw of F10 has two survivors, and the locked bench cannot be
given the tests that would kill them:

- mutant 18 (whole-design draw), ``bist_check_q`` inverted in the SRAM
  wrapper of dead-block counter table 2: the wrapper's BIST compare is
  enabled on the opposite cycles. No run of the locked bench tells it from
  the design; why was not analysed.
- mutant 112 (control draw), ``|(bits & (prefix << 1))`` stuck at 1 in
  ``train_table``, the same change as mutant 110 of run F6's draw (above).

Open after release 1.1: K9 (the stitch does not cap scan-enable fanout), K17
(gate enables on the worst setup paths), the small margins of the routed
skew (1.5 ps) and of hold at FF (2.3 ps), and the global-route difference of
run F4.

Release 1.2 plan: an ECO-ready base
-----------------------------------

Release 1.2 keeps the function and every target of release 1.1 and adds
what a block needs before a late fix can be taken by metal alone: spare
cells, an MBIST whose fail path is under test, and tests for the mutants
that survived F10's draw. Since the whole flow runs again, the scan
stitch also caps scan-enable fanout at its cause (K9).

MBIST fail path
~~~~~~~~~~~~~~~

No run of release 1.1 had a faulty macro, so the fail values of
``MBIST_STATUS`` were derived from the RTL and never seen. The testbench
now plants faults in the macro models, in runs built with
``MBIST_FAULTS``: a read-data bit of each of the 14 macros held at 0 or 1,
and in one macro of each master an alias, every write also landing on the
address with one bit inverted. Modules bound into the macro models plant
them, because the mutant runs simulate a flattened netlist in which only
the macro instances keep their names. Each run must read that macro's fail flag alone with
the expected first failing address, then pass a second test after the
release. These runs reach inside the design, which the main bench must not
(sign-off's design check, and the gate-level simulations would not find the
names), so they form an extra bench of the same top, which counts for
coverage and mutants. The own gate-level MBIST simulation of the hand-off
netlist plants a stuck read bit in one macro of each master the same way.
The interface document lists the faults that March C- reports and those it
cannot (section Faults that March C- reports).

Mutant 18 of F10's draw inverted ``bist_check_q`` in the wrapper of
dead-block counter table 2. The controller samples a wrapper's fail flag
three cycles after a read, which is the one cycle in which the good
wrapper's check enable is high, so with the mutant the flag is low in
every cycle the controller looks at and MBIST can never report a fault in
that macro. With no faulty macro in any run, the good and mutated designs
behave alike at every port. The proof that would set the mutant aside cuts
the macro out, which frees its read data, so it could not show the mutant
harmless either. This is a hole in the bench, not in the design: the new
fail-path runs of macro 13 read 0x...0002 where 0x...8002 is expected with
the mutant applied by hand, and pass without it.

Mutant 112 of F10's draw held the "two or more footprint lines" condition
of ``train_table`` at 1, so every training write-back that missed the table
was stored, a region of one line too. No run had retired a one-line region
and missed in it again. ``test=prediction`` now retires four one-line
regions whose fills fail and misses on another line of each, which must
send no prefetch read (the mutant sends one), and two two-line regions in
the same check must send exactly their two lines. In run B1 (the same draw
as F10's) the benches catch 30 of 30 mutants and 20 of 20 in control logic,
mutant 18 by the fault runs of macro 13 and mutant 112 by
``test=prediction``. Sign-off counts an extra bench for coverage and
mutants but not at a release, where the main bench alone catches 29 of 30.

The draw moved again with the RTL mends of the reset and issue defects, and
it leaves two survivors in the whole-design draw (27 of 30 caught, 20 of 20
in control logic):

- mutant 25, ``chosen_found`` of ``bank_buffers`` stuck at 1, lets the
  bank choice pass with no bank eligible, so an entry of the bank that the
  rotation points at is issued over its cap. No run had that bank at its
  cap with entries waiting while no other bank was eligible. In
  ``test=mbist`` the first of two capped banks now gets its prefetch fill
  back alone, so it issues once and the rotation points at the second,
  capped bank. Exactly one prefetch read must follow, and with the mutant
  applied by hand a second one breaks the cap.
- mutant 29, bit 2 of ``victim_onehot`` stuck at 1 where ``region_train``
  forms ``alloc_mask``, loads slot 2 of the active set with every new
  region as well, so a region held there is overwritten by the next
  allocation without a write-back. Regions trained one after another never
  showed it, since the set then acts as seven slots and a copy. In
  ``test=prediction`` twelve regions now each miss on lines 6 and 9 with a
  miss in a fresh region between them, which the true active set survives
  from any state of its used bits, and a later miss on line 20 of each must
  send exactly those two lines (24 reads). With the mutant applied by hand
  the run sees 20 and fails, and on seeds 2 to 9 it sees 18 to 22.

Spare cells
~~~~~~~~~~~

The specification (section Spare cells) gives the kinds and the placement.
The choices that the trials below decided:

- Spare flops are on ``clk`` and in the chains. A flop whose clock is tied
  off is an unclocked register, which sign-off's constrained check does not
  allow, and a spare clock gate with its enables tied would hold its clock
  constant in the timer in the same way. As free sinks of the tree, in
  trial H1, the 156 spare flops drew 0.18 mW and their share of the tree
  another 0.24 mW, which took the routed layout to 58.05 mW before the ECO,
  over the goal of 58.0 mW. Clocking them through their group's clock gate,
  with the MBIST status gate's enable, kept them live for the timer, but
  the tree builder then padded the 76 early two-flop branches and the
  tree's mean insertion at SS rose to 349.1 ps (trial H3). The tree stage
  now takes their clock pins off before the tree and hangs each one after
  it on the nearest leaf net behind a clock gate within 20 um, else on the
  nearest leaf net. In trial H4, 137 of 152 landed behind a gate, the tree
  kept its mean (335.0 ps at SS), and sign-off's power check read
  57.83 mW on the route, 0.22 mW under H1's with the mended RTL in.
- A triangular lattice covers the plane with the fewest points for a given
  reach. At a 32 um pitch (18.5 um at most to a point) the readiness at
  global route left 0.4 um of the 20 um target for delay cells, so the
  release uses 30 um (17.3 um) and edge groups for cells further than
  17.5 um from a full group.
- Gates and ties are dont_touch. The dplace stage's tie repair, which gives
  every tied pin of the design its own tie cell, leaves the spares' tie
  nets alone because they are dont_touch too, and the stitch's clean-up of
  buffers without loads skips dont_touch cells. The spare flops' scan pins
  are left open until the stitch, because odb refuses to disconnect a pin
  from a dont_touch net.

Sign-off's structure, equivalence and crossing checks passed on a stitched
placement with the spares (trial G2), so the spares need no entry in the
configuration.

Leaf nets across a macro
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder clusters registers by distance and does not see the
macros. Detailed placement pushes registers that global placement left
over an SRAM to either side of it, and a leaf net can take registers from
both sides. In trial H4 such a leaf net of tag pipeline 0's read gate had
its buffer and nine registers east of ``g_bank[0]`` macro 0 and two
registers 23 um away on its west side, at the same height. The router took
the wire round the macro: 28.3 fF against the tree's 3.8 fF estimate, a
slew of 104.6 ps at the far registers, and those registers at 400.7 ps,
33 ps after the rest of their net. The routed skew at SS read 96.8 ps, and
the ECO's skew trim, which works from the early end, buffered 1,567 leaf
nets. Run F8's latest register (``c3_data[45]``, 11 ps after its net's
mean) fits the same picture, but it was not traced.

The tree stage now splits a leaf net with registers on two sides of a
macro (west and east within its rows, or south and north within its
columns, halo included): the smaller side gets a copy of the leaf buffer
on the same input net, and both buffers move to their registers' centre.
A spare flop is not hung on a leaf across a macro from it. On H4's tree 35
leaf nets were split (trial H5).

Metal-only changes on the routed block
--------------------------------------

Release 1.2 places spare groups (``spare_g*``) across the core, with their
gate inputs tied low in their group, their outputs open, the gates
dont_touch and the spare flops on ``clk``. The release after it is to take
spares for a functional fix by changing metal only. Such a change keeps
every cell, fill included, in the place it has in the frozen database
(sign-off's ``[frozen]`` with ``base_layers``), and it should rewire only
the nets that it names. We measured what the router costs for a change of a
few dozen nets, on copies of run F10's final database, and drafted the
stage that the next release will use.

How the router treats a routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's detailed router sees that a database already holds routed nets
and runs its first three iterations in an incremental mode, in which a net
that kept its wires is not ripped up and only nets without wires are
routed. From the fourth iteration on it repairs markers as usual, and may
then reroute kept nets next to a marker. Every iteration still sets up and
checks a worker for every box of the die, whatever the number of nets to
route, so a single pass over the block costs about as much as the first
iteration of a full route. A change of 36 nets advanced through its first
iteration at 10% in 6.2 minutes on 4 threads, about the same rate per thread as
run F10's ECO rounds with 22,573 nets without wires. The router also needs
about 33 GB at 4 threads, as at 14.

The timing ECO strips every net on a pin with an M2 shape before its route
(K13). That reroutes about 23,000 nets, a third of the block, and its
route costs as much as the route stage. It is the wrong tool for a
metal-only change, which must leave untouched nets alone.

Measured figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 14 14 22

   * - run or trial
     - nets without wires
     - threads
     - route time
     - violations, stops
     - untouched nets rewired
   * - F10 route stage (every net)
     - 73,322
     - 14
     - 68.3 min (14.4 h CPU)
     - 0, none
     - (all routed)
   * - F10 ECO round 1 (M2 strip)
     - 27,548 (22,573 on M2-shape pins)
     - 14
     - 76.5 min (16.5 h CPU)
     - 0, none
     - 22,573 by design
   * - F10 ECO round 2 (M2 strip)
     - 25,791 (23,805 on M2-shape pins)
     - 14
     - 66.1 min (14.2 h CPU)
     - 0, none
     - 23,805 by design
   * - trial M1: 18 load moves, touched nets only
     - 36
     - 4
     - stopped after 10% of the first iteration (6.2 min)
     - 0 at 10%, none
     - not measured
   * - trial M2: the stage, 18 load moves and two spares
     - 40
     - 4
     - first iteration 53.9 min (3.5 h CPU), stopped 5 min into the second
     - 1,017 after the first iteration, none
     - not measured on a route (see below)

Trials M1 and M2 ran on copies of F10's final database. M1 moved 18 loads,
one in each sixth of the die's width and third of its height, from a
buffer's output net to its input net (36 nets, function unchanged). M2 is
the stage below on a scratch copy to which two spare buffers were added on
the sites of two decap cells (F10 has no spares), with the same 18 moves
and one load moved onto each spare's output. The ECO's own approach, with
the M2 strip, was not run again at 4 threads: its cost is the route of
about 23,000 nets, which F10's two rounds measured on this block.

The first iteration of trial M2 ended with these markers, 235 of them
shorts::

    [INFO DRT-0199]   Number of violations = 1017.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing      112    341      0     20      0      7      0      0      0      6      0
    Short                0     65      3     61      0     33      0     14      4     55      0
    [INFO DRT-0267] cpu time = 03:32:32, elapsed time = 00:53:51, memory = 32921.00 (MB), peak = 34091.20 (MB)

Their sites were not read, since the router writes its marker report only
at the end. The second and third iterations are incremental passes over the
whole die as well, so the route would have taken more than two hours at 4
threads, and it was stopped. Trial M1, without the spares, had no marker at
10%, and M2 had none at 10% and 342 at 30%, so whether the markers come from
the spares dropped under F10's wiring or from the 40 nets routed between
fixed neighbours is open. Without a finished route, neither the rewiring of
untouched nets by the marker repair nor the timing effect was measured. The
stage's steps after the route (the check of the cells, the count of rewired
nets, the extraction and the slack figures) ran in a copy of the stage with
the detailed route left out, on the connected and stripped database.

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` reads the frozen release's routed database and a
change file of lines ``connect INSTANCE/PIN NET``. A spare may change any
pin, and any other cell may only move an input, which is how a load goes
over to a spare's output. Named nets that do not exist are made. The
spares and their tie nets are dont_touch, which odb enforces on
connection, so the mark is lifted around each connection and set again.
Only the nets that the change touches lose their wires, between
``global_route -start_incremental`` and ``-end_incremental``, and the
detailed router then routes them. No cell is added or moved, so there is
no fill step. The stage fails if any cell differs from the base, counts the
untouched nets whose wires changed, extracts its route and reports slack
at SS and FF. A stop on a pin without access point (DRT-1231) fails the
stage with the pins named, because the timing ECO's answers to it (the M2
strip, the reroute of every net) are not metal-only.

``flow/metal_eco.mk`` is not included by the Makefile yet. It rebuilds the
frozen release in ``build/pfe_base``, writes the change's database as
``build/pfe/6_final.odb``, writes the GDS and hand-off views from it with
the finish script, and runs sign-off with ``signoff/pfe_metal_eco.toml``.
That configuration includes ``signoff/pfe.toml``, whose ``[files]`` an
including file cannot override (``files.odb is already set, to another
value, by an included file``), which is why the change's database takes the
release's names and the base moves. Its ``[frozen]`` table starts from
``build/pfe_base/6_final.odb`` and keeps ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and the
layers V7, M8, V8 and M9, which carry only the supply mesh. It lists no
``except``: sign-off fails an entry that matches no change, and a change of
gates needs none. A fix that takes a spare flop onto another leaf net, or a
spare clock gate into the tree, changes the clock tree and must list that
spare under ``except`` with its reason.

Sign-off's frozen check was run on that connected and stripped database of
trial M2, from a scratch project folder whose ``build/pfe`` and
``build/pfe_base`` are links to the scratch databases, so the project's
configuration is used as it is::

    signoff run signoff/pfe_metal_eco.toml --only frozen -j 2 --out .../frozen
    PASS  frozen       11 of 11 items passed, 95 s

Its figures are 0 cells moved, removed or resized and 38 nets rerouted, all
of them nets that the change names (the two new spare output nets have no
wires yet); a comparison of the two DEFs that the check wrote found no
untouched net with other wiring. It counts the two spares as added cells,
since the dummy spares had no connection in the scratch base and the check
counts only cells with pins. Release 1.2's spares have their inputs tied, so
they will be in the start's netlist. With F10's own database as the start
(no spares, two decaps), the check fails as it should::

    FAIL  frozen       10 of 11 items passed, 95 s
            fail base_layers: 6 changes: FILLER_475_3670 (DECAPx10_ASAP7_75t_L gone from 200.772 130.14 MX), ...

Open
~~~~

- A pass over the block costs about an hour at 4 threads, however small
  the change, and a change that leaves markers costs at least three passes. A
  route that holds every untouched net fixed (the untouched nets written as
  special nets in a scratch DEF, the changed nets routed there and their
  wiring spliced back) was not tried.
- The cause of trial M2's 1,017 markers, and whether the marker repair from
  the fourth iteration on rewires kept nets, are open. The stage counts
  untouched nets whose wire length or number of wire records changed, and
  does not fail on them.
- The ECO's approach with the M2 strip was not run again on the copy at 4
  threads.
- The functional patch (RTL in ``eco/``, the netlist in
  ``build/pfe/1_synth.v``), the own simulations and metrics on the changed
  netlist, and the stage's place in ``make signoff`` are for the release
  that uses it.
- DRT-1231 on a kept wire (K13) has no metal-only answer yet. It did not
  come in the part of trial M2 that ran, but the stops of K13 came in the
  third iteration, which M2 did not reach.

Reset and issue defects of release 1.1
--------------------------------------

Five defects of the release 1.1 RTL were found at the ports and in the
register crossing after F10, and a sixth, of the same cause as the first, in
the mended RTL of commit 9706646. Each is mended at its cause in release
1.2, and each but the fifth has a bench check that fails on the RTL before
its mend.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - defect
     - cause
     - mend and check
   * - A register transfer taken while ``hresetn`` is low, or up to the
       second ``hclk`` edge after its release, ended OKAY without being
       performed.
     - The slave was held in idle by its synchronized reset, which ignored
       the address phase, and left reset by ending that data phase with
       OKAY and reset-value data.
     - The address phase and its decode are kept in flops without reset and
       a deferred transfer is served after the release.
       ``test=reset_hclk`` takes a read and a write at each edge from
       two before the release to one after it.
   * - At ``ISSUE_INTERVAL`` 0 or 1, waiting requests left every second
       edge.
     - The class choice, registered a cycle ahead, was made in a load
       cycle from the flags before that load, so it took the loaded entry
       again.
     - In a load cycle the choice is made as the load leaves the flags,
       and the load only selects it at the register. ``test=full`` checks
       the spacing at intervals 0, 1 and 2 with class order and rotation.
   * - With ``BANK_CAP`` 0, MBIST never left its drain.
     - The drain needed an empty miss queue, and a prefetch entry whose
       bank may not issue never leaves it.
     - No probe is sent at a cap of 0, no prefetch is chosen while traffic
       is held, and the drain accepts prefetch entries never issued.
       ``test=mbist`` runs a test with prefetch entries waiting at a cap
       of 0.
   * - Ready and valid outputs were still 1 at the first edge after a
       reset input fell.
     - The output flops reset synchronously, at the next edge.
     - The outputs are their flops ANDed with a synchronizer output, which
       asserts at once. ``test=reset_clk`` and ``test=reset_hclk`` check
       the outputs between the fall and the next edge.
   * - ``hresetn`` falling at the edge that raises a register request could
       let the ``clk`` side perform the previous transfer.
     - The request flop and the holding registers' clock gate both took
       ``raise``, which falls with the reset, and could resolve apart.
     - The gate's enable comes from flops alone and the holding registers
       load on every edge at which the request may rise. No zero-delay
       simulation can show the race, so the specification gives the
       reason in its section on a reset of one domain alone.
   * - A register transfer whose data phase was open when ``hresetn``
       fell alone ended OKAY after the release without its result (read
       data 0, a write not performed), and an ERROR lost its second cycle.
     - The slave left reset through idle, which ends any open data phase
       with OKAY and reset-value data. Only a transfer taken during the
       reset was kept, and the outputs' AND with the reset cut an ERROR
       between its two cycles.
     - Flops without reset follow the bus's data phase and the request
       flop, and the slave answers an interrupted transfer after the
       release: OKAY with its read data once the ``clk`` side has performed
       it, else a two-cycle ERROR. The second cycle of an ERROR is not cut.
       ``test=reset_hclk`` keeps the data phase open through 40 resets,
       ``test=reset_clk`` cuts an ERROR that follows a ``rst_n``, and every
       run checks that each ERROR's first cycle is followed by its second.

Open
~~~~

- The AHB slave's records of a transfer taken in reset and of an open data
  phase have no reset, so they are unknown at power-up until ``ahb_hready``
  has been high at one ``hclk`` edge. The integration notes require that of the interconnect, and the
  own four-state reset check drives ``ahb_hready`` high. A bus on which
  ``ahb_hready`` is this slave's ``ahb_hreadyout`` alone would not meet it.
- The holding registers also load ``ahb_hwdata`` at the edge where
  ``hresetn`` may fall. A master reset by the same ``hresetn`` whose write
  data changes inside that edge's setup window could leave mixed data
  beside a request that rises. AHB-Lite holds write data stable through
  wait states only for a master that is not in reset.
- The ``db_cmd`` and ``mc_req`` payloads clear at the first ``clk`` edge
  after ``rst_n`` falls, not at once, while their valid outputs fall at
  once. The interface document says so.
- No bench run puts a prefetch entry with a dirty victim into an MBIST
  drain, so that term of the drain's idle condition is not exercised.
- A transfer to ``ID``, ``CLK_UP`` or an unmapped address that is open when
  ``hresetn`` falls gets an ERROR after the release, though it has no
  effect, so software repeats it.
- No bench run has a request still up at the release of ``hresetn`` that
  then ends by ``CLK_UP`` reading 0 for 16 cycles; the wait after the
  release and that ERROR are each run only apart.
