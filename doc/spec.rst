WAZN-PFE specification
======================

WAZN-PFE is the tag and memory-side prefetch engine of one system-cache slice
in a client laptop SoC. The SoC has sixteen slices, two on each 16-bit
LPDDR5X-7500 channel, and each slice runs on its channel controller's clock.
The block holds the tags of a 512 KiB, 16-way cache with 64-byte lines, trains
a row-region prefetcher on the demand stream, predicts dead blocks, and issues
line reads and write-backs to its channel. The data lines live in the data
banks, the east neighbor, which the block commands.

The block is built flat in ASAP7 at 937.5 MHz, as one level named ``pfe``
with top module ``pfe_top``. It is estimated at about 49,000 instances and has
14 SRAM macros. What is seen at its ports and registers, and every ordering
rule that verification needs, is given in the WAZN-PFE interface document;
this document gives the design behind it and derives its sizes and margins.

The region prefetcher follows the next-row scheme, the row confidence
counters and the bank-indexed prefetch buffers of "ORAP: Optimized Row Access
Prefetching for Rowhammer Mitigation" (Sections III-A, III-C, III-D and
III-F). A memory-side request carries no instruction pointer, so the
requester ID takes its place.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - job
   * - ``req_ingress``
     - Fabric valid/ready with a two-entry skid buffer, the C0 register shared
       by both banks, bank steering by address bit 6, and the dead-block
       prediction request one cycle after acceptance.
   * - ``tag_arbiter`` (x2)
     - One tag-port operation per bank and cycle, by the priority below, with
       the same-set interlock, four retry slots and the fill-completion queue.
   * - ``tag_pipe`` (x2)
     - The four tag macros of its bank, stages C1 to C5 and W, parity,
       16-way compare, outcome, new set contents and the set write.
   * - ``victim_select`` (x2)
     - Victim choice and aging for one set.
   * - ``miss_queue``
     - 16 entries shared by demand misses and prefetches, each with its dirty
       victim. Single-cycle match of a line against every entry's line and
       victim line, two allocations per cycle.
   * - ``bank_buffers``
     - Per DRAM bank (16), the prefetch entries that wait to issue and the
       count of prefetch reads outstanding, capped by ``BANK_CAP``.
   * - ``mc_issue``
     - Memory-controller requests by class and interval, fill checking and
       the stale-fill drain.
   * - ``db_command``
     - Data-bank command FIFO, its credit, and the output register.
   * - ``region_train``
     - The active training regions in flops, their footprints and counters,
       and the requester counters.
   * - ``train_table``
     - The training table (two macros) and its read-modify-write pipeline.
   * - ``region_trigger``
     - On a demand miss to a trained region, the confidence, the budget and
       the footprint walk that sends prefetch candidates.
   * - ``dbp_sampler``
     - The dead-block sampler (one macro) and the counter updates it raises.
   * - ``dbp_counters``
     - Three skewed counter tables (three macros), prediction reads and the
       update engine.
   * - ``ahb_regs``
     - AHB-Lite slave on ``hclk``, registers and counters on ``clk``, and the
       crossing between them.
   * - ``jtag_tap``
     - IEEE 1149.1 TAP on ``tck``.
   * - ``mbist_ctrl``
     - The init walk, the drain before a test, March C- on all 14 macros and
       the status, on ``clk``.
   * - ``gpu_feedthrough``
     - 288 flops on ``clk`` with no reset.
   * - ``sram_256x128``, ``sram_64x256``, ``sram_256x32``
     - Macro wrappers with the BIST multiplexer and the local compare.
   * - ``clock_gate``, ``reset_sync``, ``sync_2ff``
     - Wrappers of the kit's ICGx1, the reset synchronizer and the two-flop
       synchronizer.

Addresses and memories
----------------------

The address fields seen at the ports are listed in the interface document
(Fabric requests). Inside, a line is ``line[29:0]`` = addr[35:6], the tag
pipelines see a set as {tag bank, set in bank} = {addr[6], addr[14:7]}, and the
training and dead-block units add these indices:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - index
     - bits
     - use
   * - training-table set
     - addr[19:11]
     - 512 sets. Bit 8 (addr[19]) picks the macro, bits [7:0] the word.
   * - region tag
     - addr[35:20]
     - 16 bits stored in the training entry
   * - sampled access
     - addr[13:11] = 0
     - one tag set in eight, every line in region included
   * - sampler set
     - {addr[14], addr[10:7], addr[6]}
     - 64 sampler sets
   * - sampler partial tag
     - addr[29:15]
     - 15 bits
   * - dead-block signature
     - {requester ID, addr[10:6]}
     - 13 bits, hashed three ways to 12-bit counter indices
   * - requester index
     - ID[7:4] xor ID[3:0]
     - 16 requester confidence counters

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - memory
     - macros
     - organization
   * - tag bank 0 and 1
     - 4 x ``fakeram_256x128`` each
     - 256 sets x 16 ways x 32 bits. Macro k holds ways 4k to 4k+3, way 4k in
       bits [31:0]. The four are read and written as one 512-bit set.
   * - training table
     - 2 x ``fakeram_256x128``
     - 512 sets x 2 ways x 64 bits. Way 0 in bits [63:0] of the word, way 1
       in [127:64].
   * - dead-block sampler
     - 1 x ``fakeram7_64x256``
     - 64 sets x 8 entries x 32 bits, entry e in bits [32e+31:32e]
   * - dead-block counters
     - 3 x ``fakeram7_256x32``
     - 4,096 two-bit counters per table, 16 per word. Word = index[11:4],
       counter c = index[3:0] in bits [2c+1:2c].

The tag way entry is laid out so that an all-zero word is an invalid way with
correct parity, which lets the init walk clear every macro by writing zeros.
The same holds for the training and sampler entries. Each half-word of a tag
entry has even parity.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - tag way entry
   * - [14:0]
     - tag[14:0]
   * - [15]
     - parity: the XOR of bits [15:0] is 0
   * - [21:16]
     - tag[20:15]
   * - [23:22]
     - state: 0 invalid, 1 fill pending, 2 clean, 3 dirty
   * - [24]
     - prefetched
   * - [25]
     - reused
   * - [26]
     - predicted dead
   * - [29:27]
     - re-reference value (RRPV), 0 to 7
   * - [30]
     - reserved, written 0
   * - [31]
     - parity: the XOR of bits [31:16] is 0

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - training-table entry
   * - [15:0]
     - region tag, addr[35:20]
   * - [47:16]
     - footprint, one bit per line in region
   * - [51:48]
     - issued counter
   * - [55:52]
     - useful counter
   * - [56]
     - valid
   * - [57]
     - MRU: 1 for the way of its set written last
   * - [62:58]
     - reserved, written 0
   * - [63]
     - parity: the XOR of all 64 bits is 0

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - sampler entry
   * - [14:0]
     - partial tag, addr[29:15]
   * - [27:15]
     - signature
   * - [28]
     - valid
   * - [31:29]
     - age, 0 newest and 7 oldest

Every macro sits behind a wrapper (``sram_256x128``, ``sram_64x256``,
``sram_256x32``) whose inputs come straight from flops. The MBIST bus
(``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``,
``bist_check`` and ``bist_expect``) runs from one controller to all 14
wrappers, so each wrapper registers it beside its macro and the long wires
get a whole cycle. With the registered ``bist_en``
high the wrapper gives the macro to MBIST and replicates the background bit
on the write data. Its ``bist_fail`` flop is set one edge after a cycle with
the registered ``bist_check`` high in which the read data differ from the
registered background. The 64-word wrapper takes part in a test only at addresses below
64. The instance inside is named ``u_macro``. The kit ships no behavioral
model of ``fakeram7_64x256``, so the project keeps its own, with the kit's
port list, a registered read and a write that replaces the word. The kit's
models of the other two drive unknown read data after a cycle without
``ce_in``, so no unit relies on read data holding.

Tag pipeline
------------

Each tag bank has its own pipeline, and both share the ingress. Cycle n is
the clock period that follows edge n, counted from the edge that accepts the
request (edge 0), when nothing stalls it.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - cycle
     - stage
     - work
   * - -1
     - accept
     - ``fab_req_valid`` and ``fab_req_ready`` are high. The prediction
       request (signature {ID, addr[10:6]}, bank) for ``dbp_counters`` is
       registered at edge 0.
   * - 0
     - C0
     - The request stands in the C0 register, or in the skid buffer while C0
       is held. The arbiter of bank addr[6] decides which operation owns the
       tag port in cycle 1.
   * - 1
     - C1
     - SRAM address and enable from flops loaded at edge 1. The four macros
       read the set. The line is compared with all 16 miss-queue entries, and
       the result is registered at edge 2.
   * - 2
     - C2
     - The 512 bits of read data are registered at edge 3.
   * - 3
     - C3
     - Parity of every half-word, 16-way tag compare, victim candidate masks
       and the largest RRPV. A new demand takes its prediction from the
       bank's prediction FIFO.
   * - 4
     - C4
     - Outcome (below), hit or victim way. The data-bank command is pushed
       at edge 5, and the miss-queue allocation, merge or write-back
       promotion is written at edge 5.
   * - 5
     - C5
     - ``db_cmd_valid`` is high if the bank's command FIFO was empty. The
       access event goes to training and the counter pulses are sent. The new
       set contents are formed. A dirty victim's tag is written into its entry
       and a failed demand into a retry slot at edge 6.
   * - 6
     - W
     - The set write holds the tag port, if anything in the set changed. A
       fill operation marks its entry's fill written at edge 7.

The prediction request leaves ``req_ingress`` from flops loaded at the
acceptance edge, so the fabric pins never reach the counter tables in the
south-east corner. The prediction for a demand returns in cycle 3, the cycle
in which C3 needs it. Each bank keeps the predictions in a FIFO of eight, and
each new demand takes the next one at C3, or the one arriving in that cycle
when the FIFO is empty. A demand held at C0 therefore keeps its own
prediction.

The set write is one cycle after C5 for throughput. With requests alternating
banks, each bank starts a lookup every second cycle, and a lookup in cycle t
writes in cycle t+5, which falls between two lookups. A write in C5 would fall
on the cycle of the bank's next lookup, and with every hit writing its set the
port could not keep one request per cycle.

Port priority and the interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's arbiter decides in one cycle which operation owns the port in the
next. The first ready operation of this list wins:

1. the W write of the operation now in C5, which always gets the port;
2. the head of the bank's fill-completion queue, when its set equals the set
   of the demand at C0 or of a retry slot, or once it has been the head for
   8 cycles;
3. a retry slot whose wait condition has cleared (the oldest such slot);
4. the demand at C0;
5. the head of the fill-completion queue;
6. a prefetch probe, granted through ``pf_ready``.

An operation is ready only if all of these hold:

- Same-set interlock: no operation of the bank in C1 to C5 has its set. W is
  left out because its write lands at the edge before the new read.
- A demand at C0 or a probe has no valid retry slot of the bank with its set.
  Fill operations are not held by retry slots, which may wait for exactly
  that fill.
- A retry slot has no older valid slot of the bank with its set, so demands
  to one set leave the slots in order.
- A demand at C0 sees more free retry slots in its bank than new demands of
  that bank in C1 to C5, so every demand in flight is sure of a slot.
- The bank's data-bank command credit is present (below).
- A probe needs ``traffic_hold`` low and a miss queue that is neither full nor
  at the prefetch limit. It is held rather than dropped meanwhile. The
  trigger sends no probe while prefetch is disabled in ``CTRL`` or
  ``BANK_CAP`` is 0, because a cap of 0 stops prefetch issue and such an entry
  could never be read.
- Nothing is granted while the init walk runs.

Work on one set is therefore serialized: every lookup reads a set that
already holds the writes of all older operations on it, and no forwarding
path or victim mask is needed. The cost is a wait of up to five cycles when
one set is used back to back.

Outcomes at C4
~~~~~~~~~~~~~~

For a demand, new or from a retry slot, the first row that applies decides:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - outcome
   * - The line matches a prefetch entry whose fill is not yet written, and
       the compare finds its fill-pending way.
     - Merge. The entry becomes a demand entry with this requester and write
       flag. The way gets reused 1, RRPV 0 and the prediction. No command is
       sent now, since the fill command serves the requester. Counted as a
       demand miss and a useful prefetch. The access event has hit and first
       use set.
   * - The line matches another entry whose fill is not yet written.
     - Retry, waiting for that fill.
   * - The line matches the dirty victim of an entry whose write-back has not
       been taken.
     - Retry, waiting for that write-back, which is promoted to the top
       class.
   * - A clean or dirty way with good parity has the tag.
     - Hit. ``READ_HIT`` or ``WRITE_HIT``. The way gets reused 1, RRPV 0, the
       prediction when known, and dirty on a write.
   * - A victim exists and an entry is offered (with the reservation rule
       below).
     - Allocate. The victim way is written fill pending with the new tag,
       RRPV 6, prefetched 0, and the prediction when known, else dead 0.
       ``VICTIM_READ`` if the victim was dirty.
   * - Otherwise (no entry, or every way fill pending).
     - Retry, waiting for a free entry.

A prefetch probe is dropped if its line matches any entry (line or pending
victim) or any way of the set in any state. Otherwise it allocates only into
an invalid or predicted-dead way, with an entry offered and the prefetch limit
not reached: the way is written fill pending with prefetched 1, RRPV 7 and
dead 0, and the entry has requester 0. Otherwise it is dropped.

A fill-completion operation always writes. The way becomes clean, or dirty
for a write entry. With a fill error the whole way is written as zeros. Its
command is ``FILL_ERROR`` on an error, else ``FILL_PREFETCH``, ``FILL_WRITE``
or ``FILL_READ`` by the entry's kind and write flag, with mq = entry and the
entry's requester as id. A way that no longer holds the entry's fill-pending
tag (only after a parity error) is rebuilt from the entry.

Set writes and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each operation writes its own set at W whenever anything in the set changes:
state, reused bit, RRPV, predicted-dead bit, aging, or a way with a parity
error. There is no separate hint buffer, so no update is ever dropped, and
clean to dirty is always written. The write rewrites all 512 bits.

A way read with a parity error counts as invalid. The victim is the first of:

1. an invalid way;
2. a clean or dirty way predicted dead;
3. the clean or dirty way with the largest RRPV.

Ties go to the lowest way, and fill-pending ways are never victims. When the
victim comes from the RRPV class and the largest RRPV is below 7, every clean
and dirty way's RRPV is raised by 7 minus the largest in the same write
(aging).

Any operation that reads a set with parity errors writes the set with each
erroneous way as zeros. ``PARITY_ERRORS`` advances once for the operation, and
``ERROR_LOG`` records the operation's line. A demand that goes to retry or a
probe that is dropped also writes, changing only the erroneous ways.
``ERROR_INJECT`` inverts the low-half parity bit of the chosen way in the
next set write of either bank (bank 0 when both write in one cycle).

Retry slots
~~~~~~~~~~~

Each bank has four retry slots. One would not do: up to four demands of a bank
can be in C1 to C4 when the first of them fails, and a failed demand must not
be lost. The admission rule above keeps a slot for every demand in flight, and
with one slot waiting an alternating-bank stream still runs at one request
per cycle.

- A failed new demand takes the lowest free slot at edge 6 and is younger
  than every slot already valid. A demand from a slot that fails again
  returns to its own slot, so the age order never changes.
- A slot waits for one of three conditions, taken every cycle from the miss
  queue and registered: its entry's fill written (or the entry gone), its
  entry's write-back taken (or the entry gone), or any free entry. The
  re-entered demand repeats the whole lookup, so a stale condition costs only
  a lookup.
- A slot keeps the prediction taken on the first pass.
- ``RETRIES`` counts every failed pass.

Miss queue
~~~~~~~~~~

Lookups take no miss-queue credit. A miss that finds no entry or no victim
changes nothing and retries. An entry holds the missed line, its way,
requester, write flag, kind (demand or prefetch), and for a dirty victim the
victim's tag, with the state of its read, fill and write-back.

- The C1 match finds an entry whose line equals the request's line while its
  fill has not been written, or whose victim line equals it while the
  write-back has not been taken by the controller.
- Allocation happens at edge 5. The offers are registered: an entry is
  offered from the first cycle in which it is free, and an offered entry that
  is not taken stays offered. Bank 0 takes the lowest offered entry and
  bank 1 the highest. Bank 1 is offered an entry only if two are offered or
  bank 0's C4 operation does not allocate.
- At most 12 entries are prefetches, counted the same way. Bank 1 may take a
  prefetch entry only while 10 or fewer are held (11 if bank 0 is not
  allocating a prefetch).
- Reservation: while any retry slot of either bank waits for a free entry, a
  new demand or a probe may allocate only if two or more entries are offered,
  and a demand from a slot may take the last one. Without it a waiting demand
  lost every freed entry to newer demands that reached C4 first.
- The victim's tag is written one edge after the allocation. The next lookup
  of the set reaches C1 later still, and the write-back waits for its
  ``VICTIM_READ``.
- An entry is freed in the cycle after all of these hold: its
  fill-completion write has passed W, its fill command has been taken by the
  data banks, and its write-back, if any, has been taken by the controller.
  The second condition keeps a reused tag's new fill from meeting the old
  fill command still waiting in the FIFO under data-bank back-pressure.

Demand and prefetch therefore never allocate one line, and a read of a line
always reaches the memory controller after that line's write-back.

Data-bank commands
~~~~~~~~~~~~~~~~~~

The command outputs come from one output register. Behind it each bank has a
FIFO of eight commands, pushed at edge 5 from its C4, and the fill check has a
FIFO of four ``DISCARD`` commands. A command goes straight into the output
register when its FIFO is empty and the register is free, so an uncontended
command is presented in C5. The banks take turns when both have a command, and
discards go when neither has one. A fill command is sent by the
fill-completion operation at its own C4, after it has won the tag port, which
keeps it behind any ``VICTIM_READ`` of the same way.

A bank is granted its tag port only while its FIFO will hold 3 or fewer
commands after the edge, which leaves room for its four operations in C1 to
C4 and one grant, so no command is lost while ``db_cmd_ready`` is low.
``mc_fill_ready`` needs 2 or fewer queued discards. A ``VICTIM_READ`` leaving
the port releases its entry's write-back for issue, and a fill command leaving
it is one of the conditions for freeing its entry.

Fills
~~~~~

A fill is registered when taken and checked one cycle later. If the drain was
running when it was taken, or the entry of its tag is not valid, issued and
still without a fill, it is answered with ``DISCARD`` and counted in
``STALE_FILLS``. Otherwise it joins the fill-completion queue (eight places)
of the entry's bank. ``mc_fill_ready`` falls when either bank's queue has
fewer than three free places or more than one discard waits. ``FILL_ERRORS``
is counted when the fill operation reaches C5, and ``ERROR_LOG`` then records
the entry's line. A dirty victim's write-back goes ahead after a fill error,
because its data was read before the fill arrived.

Issue unit and bank buffers
---------------------------

``mc_issue`` loads one request into its output register one cycle before the
interval ends and holds it until taken, so requests that are taken are
exactly ``ISSUE_INTERVAL`` cycles apart while requests wait. The load decision
uses flops only, and ``mc_req_ready`` steers only the output register, which
keeps the controller's ready input off the miss-queue flags. At an interval of
1 the next request is therefore loaded while the output register may still
hold one, and it waits in a next register, one request deep, already marked
issued and counted. At larger intervals the next register stays empty. The
classes, highest first:

1. write-backs that a demand waits for;
2. demand reads;
3. other write-backs, each eligible once its ``VICTIM_READ`` has been taken
   by the data banks;
4. one prefetch read chosen by ``bank_buffers``.

Within each of the first three classes the search starts at the entry after
the one loaded last in any class, prefetches included, and wraps round, so no
entry waits behind newer ones. A lowest-entry-first choice starved one entry
for 5,000 cycles in simulation. The choice is registered a cycle ahead. In a
cycle that loads a request it is made as if the load had already taken
effect: the loaded entry is left out of its class, the search starts after
it, and after a prefetch load the pick of ``bank_buffers`` is not used. Both
choices are formed from flops, and the load decision only selects one at the
choice register, so at an interval of 1 a request can be loaded in every
cycle while the load stays off the search. The choice is checked again when
it is loaded, because a demand may have merged into a chosen prefetch entry.

A read is marked issued, and a write-back sent, when it is loaded. A
write-back counts as taken, which frees its entry and releases the demands
waiting for it, at the handshake. ``PREFETCH_ISSUED`` and ``WRITEBACKS`` count
at loading. A prefetch entry that a demand merged into before its read was
loaded goes out as a demand read.

``bank_buffers`` keeps, for each DRAM bank (addr[14:11]), the count of
prefetch reads loaded whose fill has not yet arrived. A bank is eligible while
it has a waiting prefetch entry and its count is below ``BANK_CAP``, so one
busy DRAM bank cannot take the channel's whole prefetch share, as with the
bank-indexed buffers of ORAP (Section III-F). The choice is round-robin over
the eligible banks, starting after the bank last issued, then the first waiting
entry of that bank after the prefetch entry issued last, wrapping round. It
takes three cycles and restarts after each prefetch issue, so prefetch
requests are at least five cycles apart, closer than the default interval
of 8.

The interval sets the channel's share. One x16 LPDDR5X-7500 channel moves
7500 MT/s x 2 bytes = 15 GB/s, shared by two slices, which is 7.5 GB/s or
117 million lines a second for one slice. At 937.5 MHz that is one line every
937.5 / 117.2 = 8.0 cycles, the default interval.

Region prefetcher
-----------------

The prefetcher learns which of a 2 KiB row-aligned region's 32 lines the
demand stream touches, and replays that footprint when a later demand misses
in the region. Like the next-row engine of ORAP (Sections III-A and III-B), it
fires only on a demand miss, when the DRAM row is being opened anyway. Its
confidence follows ORAP's pending-prefetch counters (Section III-C), kept for
both the region and the requester (Section III-D), with the requester ID in
place of the instruction pointer.

Every unit clears its queues, pipelines, active regions and requester
counters while the ``clk`` reset or the init walk is active. The training
table and the sampler and counter macros are all zero after the init walk,
which reads as invalid entries with good parity, an empty sampler and counters
of 0.

Training
~~~~~~~~

``region_train`` takes the access events of both banks (demand lookups only,
one per bank at C5) into a queue of four entries. Room is judged from the
occupancy at the start of the cycle: bank 0's event is taken if one place is
free, bank 1's if one more is free, and an event not taken is dropped and
counted in ``TRAIN_DROPS``.

The head's region is compared with all valid active regions, and the update
stage then handles one event a cycle:

- Hit: the region's footprint bit for the line is set. On a first use the
  region's useful counter is bumped.
- Miss: a slot is allocated. A valid victim's region, footprint and counters
  are pushed into a write-back buffer of two entries, and the new slot starts
  with only the line's footprint bit, issued 0 and useful equal to the first
  use. If the write-back buffer is full, the update stage waits. An event of
  a region that the stage allocated in the previous cycle uses that slot.
  The training table takes write-backs to one set only one every six cycles,
  so a run of evictions into one set stalls the stage and the queue drops
  events.
- Every event with hit 0 (a demand miss) sends a trigger request in the next
  cycle, carrying the line, the requester index, the region's footprint with
  the line's bit set, its issued and useful counters and the requester's
  counters, as they stood at the start of the cycle.

There are ``TRAIN_REGIONS`` active slots, 8 in this design and 8 to 24
allowed. Each has a valid bit and a used bit. Touching a slot sets its
used bit, and when that makes every used bit 1, all others are cleared. The
victim is the lowest invalid slot, else the lowest slot with used 0, so a
region leaves the active set after at most 2 x ``TRAIN_REGIONS`` allocations
of other regions.

Issued and useful counters are 4 bits. A bump adds 0 or 1 to each, and if
either sum reaches 16 both sums lose 1 (not below 0), which keeps their
difference when a counter saturates. Each prefetch that the trigger sends
bumps the issued counter of its region's active slot two cycles later (lost if
no slot holds the region, or if the slot is reallocated in that cycle) and the
issued counter of its requester. A first use bumps the useful counters of its
slot and of requester index ID[7:4] xor ID[3:0]. There are 16 requester
entries.

Training table
~~~~~~~~~~~~~~

``train_table`` serves the trigger's lookups and the write-backs of displaced
regions, lookups first, one operation per set at a time, in admission order.
When they share a set, a trigger's lookup and the write-back of the region
that its miss displaced reach the table in either order. The order is free.
An operation admitted in cycle a reads in a+1, compares in a+3, returns a
lookup result in a+4, and writes in a+6. Nothing is admitted in a+5, when the
write takes the port. A way is usable when it is valid with good parity, and
an operation hits the usable way whose tag matches (way 0 first).

A write-back that hits sums the stored and returned counters (5 bits each),
halving both when either exceeds 15. The region is of low confidence when the
issued sum is at least 4 and twice the useful sum is below it. The new
footprint is the returned one for a low-confidence region, else the OR of
both. A write-back that misses is written only if its footprint has at least
two bits, into way 0 if unusable, else way 1 if unusable, else the way with
MRU 0 (way 0 when both are equal). The written way gets MRU 1, and the other
way of the word is rewritten with MRU 0, or as zeros if it was unusable. A
lookup changes nothing.

Trigger and footprint walk
~~~~~~~~~~~~~~~~~~~~~~~~~~

``region_trigger`` takes a trigger request when idle and stopped by nothing,
and drops requests that arrive while it is busy. It looks the region up in the
training table and, on a hit, computes:

- candidates: the stored footprint without the active footprint (which holds
  the missed line);
- the region level from I = stored issued + active issued and U = stored
  useful + active useful: 1 if I < 4 (untried), else 3 if 4U >= 3I, else 2 if
  2U >= I, else 0;
- the requester level from the requester's counters: 0 if its issued count is
  below 4, otherwise as for the region;
- the limit of outstanding prefetches, 2, 4, 8 or 16 for the larger level of
  the two, 0 to 3;
- the budget: the limit less the region's outstanding prefetches (active
  issued less active useful, if positive), if positive.

It then sends at most ``budget`` candidates, one a cycle while ``pf_ready`` is
high, walking upward from the line after the miss and wrapping: candidate j
is line in region (o + 1 + j) mod 32 for a miss at o. For example, with stored
footprint lines 0 to 9, active footprint {2, 3, 4, 5, 6, 8}, a miss on 8 and
level 3, the candidates 9, 0, 1 and 7 are sent in that order. The walk keeps no
record of earlier walks, so a line sent again counts as issued again, and the
outstanding bound is what limits it. A trigger request taken in cycle t
gives its first candidate in cycle t+9, and a demand miss whose access event
is in cycle c gives it in cycle c+12 when nothing waits ahead.

The trigger stops, empties its output and returns to idle while prefetch is
disabled in ``CTRL``, while MBIST holds traffic and during the init walk. A
candidate otherwise stays on ``pf_valid`` until taken. Candidates enter the
tag pipelines as prefetch probes at the lowest port priority, steered by
address bit 6.

Dead-block predictor
--------------------

A memory-side request has no program counter, so a line's signature is
{requester ID, line in region}. The sampler watches the accesses of the
sampled sets, and three tables of two-bit counters, indexed by skewed hashes
of the signature, learn which signatures die without reuse. Every accepted
demand reads its three counters.

Sampler
~~~~~~~

An access event is sampled when addr[13:11] = 0. Sampled events enter a queue
of four with the same room and drop rule as the training queue, and a drop is
counted in ``DBP_UPDATE_DROPS``. One access takes six cycles: admission, port
read, data registered, compare, assemble and port write. An access is admitted
when no access is in its read, none is about to write, and none of the same
sampler set is in flight, so accesses start at most every second cycle.

The hit is the lowest valid entry whose partial tag matches. On a miss the
victim is the lowest invalid entry, else the lowest entry of age 7, else entry
0. With R the target's age (7 when it was invalid), every other valid entry
younger than R ages by one, and the target is written with the access's
partial tag and signature, valid and age 0. The ages of valid entries stay
distinct. One cycle after the compare the sampler sends a counter update: on a
hit, the hit entry's old signature counts down (live); on a miss with a valid
victim, the victim's signature counts up (dead); a miss into an invalid entry
sends nothing.

Counters and hashes
~~~~~~~~~~~~~~~~~~~

For signature s[12:0], the three 12-bit indices are:

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - table
     - index[11:0]
     - signatures sharing a counter
   * - 0
     - {s12 ^ s11, s10, s9, s8, s7, s6, s5, s4, s3, s2, s1, s0}
     - s and s ^ 0x1800
   * - 1
     - {s12, s11, s10, s9, s8, s7, s6, s5, s4, s3, s2, s1 ^ s0}
     - s and s ^ 0x0003
   * - 2
     - {s4, s3, s2, s1, s0, s12, s11, s10 ^ s5, s9, s8, s7, s6}
     - s and s ^ 0x0420

Each hash maps exactly two signatures to an index, and the three pairs
differ, so two signatures share a counter in at most one table. Test values
(signature: indices 0, 1, 2): 0x0000: 0x000, 0x000, 0x000; 0x0001: 0x001,
0x001, 0x080; 0x1FFF: 0x7FF, 0xFFE, 0xFEF; 0x0A5B: 0xA5B, 0x52C, 0xDA9.

Prediction
~~~~~~~~~~

A phase counter runs 0 to 7, held at 0 during reset and the init walk and for
one cycle after. The phase is 0 in cycle E0 + 258 after a reset of ``clk``
(E0 is the first edge that samples ``rst_n`` high), and in the cycle after
the init walk's last edge after a test. A demand accepted at edge e sends its
prediction request in cycle e, so after a reset of ``clk`` the demands with
e - E0 = 1 modulo 8 get no prediction while it is enabled.

A prediction request in cycle t returns in cycle t+3, always and in order:

- with prediction disabled in ``CTRL``: known, live;
- in phase 7 or during the init walk: unknown, so a hit keeps the way's
  predicted-dead bit and an allocation writes dead 0 (one request in eight
  under back-to-back demand);
- otherwise the three counters are read in t+1, and the line is predicted
  dead when their sum (0 to 9) is at least ``DEAD_THRESHOLD`` as sampled in
  t+2.

Updates wait in a queue of four, and one that finds the queue full is dropped
and counted in ``DBP_UPDATE_DROPS``. The update engine uses only cycles with no
prediction read (phase 7, no request, or prediction disabled), outside the
init walk. It takes one update at a time: it reads the three words in a free
cycle, raises (dead) or lowers (live) each counter with saturation, and
writes them back in the next free cycle if any changed. Under back-to-back
demand one update that changes counters takes 16 cycles and one that changes
nothing 8. A prediction read between an update's read and write sees the old
counters.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.066667 ns, 10 ns in shift
     - everything but the AHB slave and the TAP
   * - ``hclk``
     - 2.5 ns, 10 ns in shift
     - AHB-Lite slave and its half of the register crossing
   * - ``tck``
     - 40 ns
     - TAP, including the MBIST run level

The three clocks are asynchronous to each other in functional mode. Every
crossing goes through ``sync_2ff``, or is qualified by one, and is bounded by
a maximum delay of one ``clk`` period with no hold check:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - signal
     - into
     - scheme
   * - AHB register request
     - ``clk``
     - two-flop synchronizer
   * - AHB acknowledge, ``CLK_UP``
     - ``hclk``
     - two-flop synchronizers
   * - register index, write flag and write data
     - ``clk``
     - holding registers without reset, qualified by the synchronized
       request
   * - register read data
     - ``hclk``
     - holding register, qualified by the synchronized acknowledge
   * - MBIST run level
     - ``clk``
     - two-flop synchronizer
   * - MBIST busy
     - ``tck``
     - two-flop synchronizer
   * - MBIST status, 128 bits
     - ``tck``
     - captured only while the synchronized busy is low, when the ``clk``
       side holds it still

At least 11 ``tck`` edges separate the Update-DR that sets the run level from
the next Capture-DR of the status, because the instruction must be reloaded,
while busy reaches the TAP within 3 ``tck`` edges and about 6 ``clk`` cycles.
A status capture therefore never sees a test that has started but is not yet
busy.

Each domain's logic has one reset synchronizer: ``clk``'s in ``pfe_top``,
``hclk``'s in ``ahb_regs`` and ``tck``'s in ``jtag_tap``. It asserts at once and releases on
the second rising edge of its clock after the reset input rises. Flops use the
synchronized reset synchronously, so they map to scan flops, except the
feedthrough and the data-only registers, which have no reset, and the TAP,
whose flops reset asynchronously so that ``trst_n`` works with ``tck``
stopped.

A synchronous reset acts only at the next edge, so the ready and valid
outputs on ``clk`` (``fab_req_ready``, ``db_cmd_valid``, ``mc_req_valid``,
``mc_fill_ready``) are their flops ANDed with the output of a second
synchronizer, ``u_port_reset``, which asserts at once. It drives only these
four gates, so the port paths do not wait behind the buffer tree of the main
reset. The two synchronizers release at most one edge apart, and the port
flops are still 0 in the cycle after either release.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n``: every ``clk`` port stops transferring (the interface document
  lists the levels). After the release the init walk writes zero to every
  word of the 14 macros while the stale-fill drain discards fills until
  ``mc_fill_idle`` is sampled high, and traffic starts when both have ended.
  The 4-bit memory tag has no room for an epoch bit, and no fixed drain window
  is safe against a slow controller, so the controller's idle input ends the
  drain. The drain also waits until no ``DISCARD`` is left to send, because a
  ``DISCARD`` still queued behind a stalled command port would drop the fill
  of a new read with the same tag. The init walk clears no FIFO on the
  memory-controller and data-bank side, so the drain runs during it. The
  prediction pipeline is cleared only by the reset, so a request accepted
  just before the init walk still gets its answer. The feedthrough is not
  touched.
- ``hresetn``: ``ahb_hreadyout`` and ``ahb_hresp`` are their flops ANDed with
  the synchronized reset, so they fall with ``hresetn``, except in the second
  cycle of an ERROR, where both flops are 1 and the pair runs to its edge,
  and at power-up, where the flops and so the pair are unknown until the
  first ``hclk`` edge.
  The AHB slave goes to its reset state at the next ``hclk`` edge. A register transfer already in
  its crossing completes on the ``clk`` side with its own address and data,
  or is never seen there, because the request flop and the holding registers
  have no reset. The holding registers load on every ``hclk`` edge at which
  the request may rise, through a clock gate whose enable comes from flops
  alone, and only the request flop samples the reset. At an edge where
  ``hresetn`` falls inside the setup window they therefore hold the waiting
  transfer whether or not the request rises there, and the gate cuts no runt
  pulse. Zero-delay simulation cannot show this race, so it rests on that
  structure. A transfer that the bus hands the slave during its reset is kept
  with its decoded address phase in flops without reset, which follow
  ``ahb_hready`` through the reset, and is served at the first edge after the
  release. That record is known once ``ahb_hready`` has been high at one
  ``hclk`` edge since power-up, as a default slave drives it. A master that
  ``hresetn`` does not reset keeps an open data phase through it, so three
  more flops without reset follow the bus: one samples at each edge with
  ``ahb_hready`` high whether a transfer to the slave is taken, and so
  whether its data phase is open, one notes that the open transfer's request
  flop has risen, and one whether the last request ended with an
  acknowledge. The last two follow the request flop, not the raise, so a
  racing reset edge leaves them in step with it. At the first edge after the
  release, a data phase that is open and not deferred waits for its request
  if that is still up, ends OKAY with the read data if it was acknowledged,
  and otherwise gets a two-cycle ERROR. Nothing on ``clk`` is reset.
- ``trst_n``: the TAP goes to Test-Logic-Reset with IDCODE selected, and the
  MBIST run level clears. A test that is running is aborted, and the init
  walk runs before traffic resumes, because an aborted March leaves words
  that pass parity and look dirty.

After a reset of ``clk`` the AHB crossing decides the fate of a transfer
whose request has been raised from ``CLK_UP``: the ERROR comes only once
``CLK_UP`` has read 0 for 16 ``hclk`` cycles in a row, because a shorter 0 can
be a reset that ended before the request reached ``clk``, and that request is
then served.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mode
     - clocks
     - case analysis
   * - func
     - ``clk`` 937.5 MHz, ``hclk`` 400 MHz, ``tck`` 25 MHz
     - ``test_mode`` 0, ``scan_en`` 0, MBIST inactive
   * - shift
     - ``clk`` and ``hclk`` one 100 MHz tester clock, ``tck`` 25 MHz
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - as func, one domain pulsed per capture
     - ``test_mode`` 1, ``scan_en`` 0
   * - bist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0, MBIST active (an inner pin)

Scan and MBIST
--------------

Synthesis maps every flop to a scan flop (SDFHx1) with its scan input and
enable tied, except the TAP flops, the reset synchronizers and the first stage
of each synchronizer. After global placement a project script stitches the
chains:

- The scan flops are cut by height into 16 horizontal bands of equal count,
  chain c in band c from the south, so the chain lengths differ by at most
  one flop, well within 2% of the mean (757 and 758 flops in runs F3 and F5).
- A chain runs east along the lower half of its band and back west along the
  upper half. The ``hclk`` flops of a band stand together in the middle of
  its chain, so a chain crosses between ``clk`` and ``hclk`` twice at most
  and both its ends are on ``clk``. A lockup latch (DLLx1, on the launching
  flop's clock) sits at each crossing: two chains hold four in runs F3 and F5.
- ``scan_in[c]`` and ``scan_out[c]`` get a BUFx2 at the port and lie near
  their chain's ends. The scan-enable pins of the flops are cut by location
  into groups of at most 24, each driven by a BUFx4f at its centre, and
  ``scan_en`` reaches those drivers and every clock gate through a buffer
  tree. Left to the resizer, the net became leaves of 60 to 90 flops whose
  routed wires broke the slew limit (design review, K9).
- No chain ends on a synchronizer's first stage.

ASAP7's SDFHx1 has only an inverted output, so every flop of a chain inverts
the bit it passes on, and the shift simulation expects that. ``test_mode``
bypasses the reset synchronizers, holds MBIST off and holds the TAP in
Test-Logic-Reset, which keeps the ``tck`` domain out of the chains. Clock
gates are ICGx1 with their test enable on ``scan_en``. The init walk runs in
``test_mode`` too, so capture tests start from known arrays.

``mbist_ctrl`` holds the MBIST state and status on ``clk``, so that all its
flops can sit on a chain shifted by the tester clock. Only the run level is on
``tck``. The same controller performs the init walk. Every output is a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 8 8 10 30

   * - phase
     - init busy
     - traffic hold
     - ready
     - busy
     - BIST owns macros
     - length
   * - ``clk`` reset
     - 1
     - 1
     - 0
     - 0
     - 1
     - 
   * - init walk
     - 1
     - 1
     - 0
     - 0
     - 1
     - 257 cycles
   * - idle
     - 0
     - 0
     - 1
     - 0
     - 0
     - 
   * - drain
     - 0
     - 1
     - 0
     - 1
     - 0
     - at least 5 cycles, until the pipes are idle
   * - March C-
     - 0
     - 1
     - 0
     - 1
     - 1
     - 2,560 cycles
   * - flush
     - 0
     - 1
     - 0
     - 1
     - 1
     - 3 cycles
   * - init walk after a test
     - 1
     - 1
     - 0
     - 0
     - 1
     - 257 cycles

A test starts when the synchronized run level is high, the controller is
idle, ``test_mode`` is 0, and the run level has been low since the last start
or since reset. The drain holds traffic and waits for the core's idle signal:
ingress, arbiters, pipelines, command FIFO and memory-request register empty,
no fill being checked, and no miss-queue entry left but prefetches whose read
was never issued and whose dirty victim, if any, has been written back. Such
an entry has nothing outstanding at the ports and the init walk after the
test frees it, so a ``BANK_CAP`` of 0 cannot hold the drain. ``bank_buffers``
chooses no prefetch while traffic is held, and a pick made in the first held
cycle can still be loaded in the next, which the drain's wait covers. Switching the macro multiplexers
under live lookups would corrupt them. A read presented by the controller
in cycle t reaches the macros in t+1 through the wrappers' registers and is
compared in t+2 against the background of its element. The wrapper's fail
flag is high in t+3, and the controller records it at the end of t+3 with
the read's address, which it delays by the same three stages. The flush
therefore lasts three cycles. The controller drops ``bist_en`` one cycle
after the last write of the init walk leaves it, so the walk takes 257 cycles
for its 256 addresses and the wrappers hand the macros back one idle cycle
after that write. The sequence, the status layout and
the abort rules are in the interface document (Test access port).

Sign-off's gate-level simulation repeats the bench's ``test=mbist`` on the
synthesized and the final netlist. A project script also runs MBIST on the
hand-off netlist, in Icarus with the kit's cells from their Liberty and the
macros' behavioural models. It releases the three resets, reads IDCODE,
raises the run level through ``MBIST_CTRL`` and reads ``MBIST_STATUS`` until
busy is 0, and it fails unless done is 1 and all 14 fail flags are 0. It
then holds one read-data bit of macros 5, 10 and 12 (one of each master) in
turn, each time expecting the whole status to show that macro's flag alone
with first failing address 0, and a clean test after the release. The kit's
fakeram models OR the write data into the word, so the script's copies
write it as the macro does.

Model checking
--------------

The miss-handling protocol and the tag pipeline were model-checked in Murphi
(rumur) before their RTL was final, because the pipeline reads tag state at C2
and writes it at W while demand, prefetch and fills race on the same lines.
``make model`` runs both models outside CI. Each rule that the models had to
add is a constant at the top of its model, and setting it false reproduces
the counterexample.

- The message model holds one set, the miss queue, the memory controller with
  fills in any order and with any delay, the data banks with their fill and
  write-back buffers, the command FIFO, and a reset of ``clk`` with old fills
  in flight and the ``mc_fill_idle`` rule. Each operation is two atomic steps
  (the C1 match, then the C5 and W decision and write), and every outside
  event may fall between them. Lines carry versions in memory, ways, fill
  lines, write-back buffers and queued requests, so the model checks that
  every read returns, and every write merges into, the current version. A
  message that its receiver does not expect is an error.
- The pipeline model holds one bank cycle by cycle, C1 to C5 and W, with the
  same-set interlock, the retry slot, the port priority, the C1 match, the
  C4 decision on the state at the start of the cycle, the C5 allocation and
  the fill-completion operations. Requests to other sets take the port for
  their cycle, and other sets and the other bank take and free entries at any
  cycle boundary. It checks that a set write finds the way as it was read,
  that C5 finds the entry that C4 chose, that no demand is dropped, and that
  no set holds a line twice.

Both check that no line is matched by two entries and that every
fill-pending way has its entry. The message model checks that from every state
the block can go quiet (nothing outstanding, every queue empty), which rules
out deadlock and livelock. The pipeline model's proof of that did not finish
in five minutes, so it checks less: after a point from which no new work
arrives and the memory side answers at once, a bank that stops changing
before it is quiet is an error, and a livelock after that point would not be
reported.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 16 16

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - message model
     - 4,805,135
     - 21,074,701
     - 139 s
     - no error
   * - pipeline model
     - 6,340,540
     - 42,290,059
     - 141 s
     - no error

The models found seven faults in the revised plan, listed with their traces in
the design review (M1 to M7). They led to these rules, all of which the
sections above contain:

- A retry slot holds back demands and probes of its set, never a fill
  completion, which may be exactly what it waits for.
- The fill command comes from the fill-completion operation after it has won
  the tag port, so a demand that merged into a prefetch entry is answered
  with ``FILL_READ`` or ``FILL_WRITE``. The model's own fix, a merge decided
  at C5 against the entry's live state, is equivalent.
- Every demand in flight is sure of a retry slot. An earlier, larger
  version of the pipeline model showed that one slot overflows, and that a
  FIFO admitting no new demand while it holds one needs six places. The RTL
  instead keeps four slots per bank and admits a demand only while the bank
  has more free slots than demands in flight, which cannot overflow by
  construction. No complete model run covers either: the committed model keeps
  a slot of one for the modelled set, which the interlock allows, and the
  bench case for a full queue covers the rest.
- An entry is freed only once its fill command has been taken by the data
  banks.
- A write-back is requested only after its ``VICTIM_READ`` has been taken.
- The stale-fill drain ends only when no ``DISCARD`` is left to send.
- An entry is reserved at C4 for the allocation at C5, with bank 0 first on
  the last one.

The models also fixed what the neighbors must do: the controller takes a
write-back's data when it takes the request, the data banks keep one fill line
per tag with a newer line replacing an older one, and ``mc_fill_idle`` is high
only when no read of this slice is queued, in service or being presented.
After a reset of ``clk`` a line's data is what memory holds once the
write-backs that the controller had already taken are done.

What the models leave out:

- Message model: one set of one way with two lines, two entries, one
  requester with the prefetch probe as the second collider, a controller
  queue of two, two fills in flight, a command FIFO of two, at most one reset
  and four versions per line. A run with two ways, three lines and two
  requesters passed 113 million states without finishing in 30 minutes, and
  one with two requesters and one way passed 24 million in four minutes.
  Fill errors, victim choice among clean and dirty ways, dead prediction, the
  prefetch limit, the bank cap, the init walk and MBIST are left out or
  reduced to a free choice.
- Pipeline model: one bank, one modelled set of two ways with three lines,
  and two entries. Requests to other sets only take the port and neither
  flow through the stages nor use the retry slot. The other bank only takes
  and frees entries, the memory side is abstract, and ``db_cmd_ready`` is
  always high. The 8-cycle
  promotion of a waiting fill completion is left out, because the liveness
  check cannot show starvation. Data values, RRPV, dead bits and aging are
  not modelled.

Verification
------------

The self-checking testbench drives ``pfe_top`` only at its ports and was
written from this specification and the interface document by someone other
than the RTL's author. Its models of the memory controller and the data banks
keep a version for every line, so each read is checked against the version of
its acceptance, and a mirror of every tag set is built from the commands.
Every run also checks the memory-side order rules, the handshakes, the
feedthrough, and the counters against the events seen.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``test=workload``
     - A steady hit phase alternating banks in which every hit writes its set
       (``accept_per_kcycle``), then the full load: a hit stream of one
       request a cycle with a demand miss into a trained region every 24
       requests, so that prefetch keeps ``ISSUE_INTERVAL`` 8 saturated
       (``fill_per_kcycle``), while the feedthrough takes random data every
       cycle. The full-load window is printed as ``stream_start_ns`` and
       ``stream_end_ns``, and its activity gives the power.
   * - ``test=latency``
     - Single requests on an idle block: hits, write hits and misses with a
       dirty victim in both banks (``lookup_cycles``), then two requesters
       trained dead whose lines must be chosen first, and one whose sampler
       entries are hit again and must stay live at ``DEAD_THRESHOLD`` 3.
   * - ``test=hazards``
     - Back-to-back demands for one line, demands racing prefetches, same-set
       misses 0 to 3 cycles apart, a long same-set burst under load, reads
       just behind the eviction of their dirty line, a dirty victim with 15
       entries held, a write merging into a prefetch entry that took the
       last free entry.
   * - ``test=full``
     - A full miss queue, hits at full rate with 12 prefetches and 3 demand
       misses held, ``db_cmd_ready`` low for 600 cycles, ``BANK_CAP`` 1, the
       last entry taken by the other bank without a retry, merged
       prefetches giving back their DRAM-bank count, and requests held by
       ``mc_req_ready`` taken exactly the interval apart at intervals 0, 1 and
       2, in class order and rotation.
   * - ``test=errors``
     - Parity error by ``ERROR_INJECT``, fill errors on demand and prefetch
       reads, ``COUNTER_CLEAR``, AHB errors.
   * - ``test=mbist``
     - IDCODE, BYPASS, MBIST on an idle block, with the exact time that
       ``fab_req_ready`` stays low, during traffic, with prefetch entries
       waiting at ``BANK_CAP`` 0, and with ``BANK_CAP`` 1 and fills released
       during the drain.
   * - ``test=reset_clk``
     - ``rst_n`` alone in mid-traffic with stale fills held, the first
       request after ready, a second short reset, five resets that fall
       100 to 1,000 ps after a ``clk`` edge with the ready and valid outputs
       checked before the next edge, and a read raised as ``rst_n`` falls
       whose ERROR's first cycle is cut by ``hresetn``.
   * - ``test=reset_hclk``
     - ``hresetn`` alone at 16 points of a register write, an access in the
       first cycle after it, a read of ``CTRL`` and a write of
       ``ISSUE_INTERVAL`` taken at each edge from two before the release to
       one after it, ``ahb_hreadyout`` checked at the fall, and a master
       that is not reset keeping the data phase open while ``hresetn``
       falls at 16 points of a read, of a write and at 8 points of a
       refused access. Every run checks that each ERROR's first cycle is
       followed by its second.
   * - ``test=reset_tck``
     - Power-up with ``tck`` stopped, and ``trst_n`` alone during MBIST with
       ``tck`` stopped.
   * - ``test=model``
     - The reference model's directed cases, one request at a time.
   * - ``test=random``
     - Random traffic over trained regions with random back-pressure,
       intervals and enables, in eight rounds that take four port settings
       twice.
   * - ``test=prediction``
     - The retry slot's prediction: a demand whose line is still being
       filled retries and then hits, with its first read in each phase of
       the counter port, so that the line's dead bit shows at the next miss.
       Region confidence: the active counters of a region taken to issued 15
       and useful 0 in every active slot, a write-back of low confidence that
       must replace the stored footprint, and a prefetch of a requester
       issued in the cycle of one of its first uses, in requester indices 1
       to 15. Retired regions of one line whose fills fail must leave no
       footprint, so a later miss in each sends no prefetch read, while
       retired regions of two lines send exactly their two.
   * - ``test=mbist_fail +macro=K``
     - Extra bench, K = 0 to 13: read-data bit of macro K held at 0 or 1
       through a test, then a clean test.
   * - ``test=mbist_address +macro=K``
     - Extra bench, K = 5, 10, 13: every write of macro K also lands on the
       address with one bit inverted, then a clean test.

The fault runs reach into the macro models, which the main bench must not,
so they are built with ``MBIST_FAULTS`` defined as an extra bench of the same
top. Sign-off counts an extra bench for coverage and mutants, but not at a
release. The bench does not cover the exact cycle of a counter clear against
an event, an injection when both banks write in one cycle, or dead-block
predictions against the model, because none of these can be seen at the
ports without internal timing.

Sign-off's mutant draw on this bench (``--only lock,design,bench,mutants``
on commit 049ea3d) caught 29 of 30 mutants over all modules and 20 of 20 in
control logic. Four mutants in the confidence and counter saturation of
``region_train`` and ``train_table`` and one in the retry slot's
prediction-known bit, which earlier runs left alive, are caught by
``test=prediction``. The clock gates of release 1.1 moved the draw, and on
its RTL (run F6) the bench catches 28 of 30 and 19 of 20 in control logic.
Two of the survivors are new and are listed in the design review (release
1.1 outcome), since the locked bench has no test for them. The further
clock gates of commit a76778f moved the draw again: on that RTL
(``--only lock,design,bench,mutants,coverage``) the bench catches 29 of 30
and 19 of 20 in control logic. The survivors are the ``train_table``
mutant of the release 1.1 outcome, drawn again, and the old survivor, which
cannot be told from the design at the ports:

- ``bist_check_q`` inverted in the wrapper of counter table 2. Its
  ``bist_fail`` then follows the read data only in cycles without a check.
  The controller takes the flag only in the third cycle after each of its
  reads, when the inverted check is always low, so the wrapper never reports
  a failure. A fault-free macro never fails a check either, whatever the
  ports do, because MBIST holds traffic and every March element reads back
  what the one before it wrote. Only a faulty macro tells them apart, as
  with the first failing address above.

Release 1.2 answers both survivors with tests (run B1, ``--only
lock,design,bench,coverage,mutants`` on the tree of commit f072d20, the
same draw as run F10's). The fault runs of macro 13 catch the inverted
check (mutant 18), and the retired one-line regions of ``test=prediction``
catch the ``train_table`` mutant (112), which stored the footprint of every
region that missed the table. The benches catch 30 of 30 over all modules
and 20 of 20 in control logic, and the main bench alone 29 of 30 and 20 of
20, since mutant 18 needs a faulty macro. Coverage of all runs is 98.5%
of lines (1,825 of 1,852) and 95.7% of branches (729 of 762), and of the
main bench alone 98.4% and 95.5%.

Line and branch coverage of all runs together on commit 049ea3d is 98.4%
(1,805 of 1,835 lines) and 97.3% (729 of 749 branches), with no exclusion,
on the RTL of run F6 98.4% and 96.4%, and on commit a76778f 98.4% (1,822 of
1,852) and 95.5% (728 of 762). Seven of the branches left on a76778f cannot
be reached by construction: the ``else`` arm of a load condition in the
tag pipelines and the dead-block sampler that is also the enable of the
register's clock gate, so that the register only sees a clock edge when the
condition holds.
What is left is mostly ``CLK_UP`` read while clk is down, the TAP's Pause-IR
and Exit2-IR states, a stop of MBIST during its drain, the first-fail capture
of a faulty macro, and the ``test_mode`` bypass of the reset synchronizer.

Floorplan
---------

Utilization is the standard-cell area of the final layout plus the macro
area over the core area, with fill and decap left out. The outline handed to
integration is the die, a rectangle of exactly 1.4:1 with its long edges
south and north. The core sits in its middle, about 2.6 um from the west and
east edges and 1.8 um from the south and north edges, on a multiple of
0.432 um in x (the site and the M1 to M5 track pitches) and of the row
height in y. Up to the first full pass the floorplan script sized
the core from the synthesized netlist and rounded it up to whole sites
(0.054 um) and rows (0.27 um). The clock tree, repair and taps add about a
sixth to the synthesized area, so that sizing leaves the final layout above
53%. The outline is therefore fixed at RTL freeze from the final cell area of
the first full pass (section RTL freeze), and the floorplan script takes the
core of 270.216 x 193.050 um from the flow's settings. Macros are found by master and instance
name and keep a 2 um halo. Pair channels are 10 um, the bank channel 12 um,
and backs meet backs at 4 um (two halos) under a soft placement blockage.

- The eight tag macros stand in one row along the north edge, flush with the
  north and east core edges, bank 0 west of bank 1. In each bank they form two
  face-to-face pairs (MY, then R0) standing back to back, so the pin edges of
  a pair face a 10 um channel. A ``fakeram_256x128`` has its read-data pins
  at the low end of its pin edge in R0 and MY, next to the compare and victim
  logic below the row.
- The training pair stands in the south-west corner, face to face (R180, then
  MX), with its read data at the top of the pin edges, next to the logic
  above it.
- The dead-block macros stand in one row in the south-east corner with their
  read data up: the sampler (MX) faces the logic to its west, counter tables
  0 and 1 (R180, then MX) face each other across a 10 um channel, and table 2
  (R180) faces a 12 um strip of logic along the east edge.
- Logic fills the band between, in data-flow order: fabric ingress and
  training in the west, the tag pipelines in the middle under their banks,
  and the data-bank commands at the east edge. The miss queue and the
  memory-controller interface sit at the middle of the south edge.
- The feedthrough flops lie in the middle band, and their wires run straight
  north over the tag row on M5 and M7. The macros block only M1 to M4.

The floorplan fails if the tag row and the training pair, the dead-block row
and the training pair, or the tag row and the dead-block row leave less than
10 um between them. On the 1.4:1 die of runs F3 to F5 the macros stand at:

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - macro
     - orientation
     - lower left (um)
     - pin edge faces
   * - tag bank 0, macro 0
     - MY
     - 79.048, 110.928
     - east, 10 um channel
   * - tag bank 0, macro 1
     - R0
     - 105.768, 110.928
     - west, same channel
   * - tag bank 0, macro 2
     - MY
     - 126.488, 110.928
     - east, 10 um channel
   * - tag bank 0, macro 3
     - R0
     - 153.208, 110.928
     - west, same channel
   * - tag bank 1, macro 0
     - MY
     - 181.928, 110.928
     - east, 10 um channel
   * - tag bank 1, macro 1
     - R0
     - 208.648, 110.928
     - west, same channel
   * - tag bank 1, macro 2
     - MY
     - 229.368, 110.928
     - east, 10 um channel
   * - tag bank 1, macro 3
     - R0
     - 256.088, 110.928
     - west, same channel
   * - training table 0
     - R180
     - 2.592, 1.896
     - east, 10 um channel
   * - training table 1
     - MX
     - 29.312, 1.896
     - west, same channel
   * - sampler
     - MX
     - 184.478, 1.896
     - west, logic
   * - counter table 0
     - R180
     - 221.728, 1.896
     - east, 10 um channel
   * - counter table 1
     - MX
     - 240.088, 1.896
     - west, same channel
   * - counter table 2
     - R180
     - 252.448, 1.896
     - east, 12 um logic strip

Pins on the west and east edges are on M4 and those on the south and north
edges on M5, on their layers' tracks. The fabric, scan, AHB and TAP pins
spread along the west edge above the training pair, fabric lowest, next to
the tag pipelines. The data-bank pins lie on the east edge between the
dead-block row and the tag row. The GPU inputs and outputs are 288 pins each
at a pitch of 0.576 um, centred on the south and north edges, each output at
the x of its input, with bit order from west to east. The memory-controller
pins, ``clk`` and ``rst_n`` sit half a pitch between the middle feedthrough
pins of the south edge, the clock and reset at its middle. The integration
notes give the order.

Power grid
----------

The supply enters from bumps on a 50 um grid with VDD and VSS in a
checkerboard, which land on the block's M9 pins. The grid runs down from
there to the cell rails and the macros' M4 supply pins:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - layer
     - width (um)
     - pitch per net (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails, following the rows
   * - M5
     - 0.12
     - 5.4
     - joins the rails and crosses every macro to take its M4 supply pins
   * - M6
     - 0.288
     - 10.8
     - joins M5 to M7
   * - M7
     - 0.544
     - 10.8
     - joins the lower grid to the mesh
   * - M8
     - 1.6 (2.0 over the tag row)
     - 10 (8 over the tag row)
     - mesh, horizontal; over the tag row counted down from the core's top
       edge
   * - M9
     - 2.0
     - 10
     - mesh, vertical, block pins

VDD and VSS straps of one layer alternate, 5 um apart on M8 and M9 (4 um over
the tag row). The M9 straps are as wide as the layer allows. The M8 straps over the tag row are laid from the core's top edge down,
so that the last pair ends 0.5 um inside it. Counted up from the tag row, as
up to run F3, they left the top 10 um without M8, and the worst drop of both
rails lay in the top row there, in the channels between the tag macros. The M8 straps over the tag row are wider and closer because the
macros set the highest current density there. Vias between M6 and M7 use a
cut pitch of 0.078 um and those between M8 and M9 0.114 um, to meet the deck's
V6 and V8 spacing. The analysis feeds each bump as its footprint on the M9
straps under its pad, not as a single point.

We assume that the bump grid is centred on the die and that every pad lies
wholly on it, which integration must keep when it places the block. That
gives 6 x 4 bumps, 12 of each rail. Every bump column then sits 2.5 um from
one M9 strap of each net and 7.5 um from another, so both rails have two
straps under every pad. In the first full pass the grid started at the die's
south-west corner, and each VSS pad covered only one strap.

Macro power is counted once. The kit's Liberty already charges 1.345 pJ on
each clock edge of every fakeram, which is 2 x 1.345 pJ x 937.5 MHz =
2.52 mW per macro at full speed, above the specification's 2.5 mW per
``fakeram_256x128`` and 1.2 mW per smaller macro. A project script checks
that each macro's power in the full-load workload is at least the
specification's figure, and only a shortfall (a gated or idle macro) would
be added on top.

Spare cells
-----------

The block carries spare cells so that a late functional fix can be made by
changing metal only. A fix of this block is most often a change of a few
gates in one cone, a new register or a few, or a timing repair of a path
that the change lengthens, so the spares follow those classes and the cell
histogram of the final netlist (release 1.1, run F10):

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - kind
     - cells in a full group
     - F10 netlist
     - use in a fix
   * - two-input gate
     - 2 NAND2x1, 2 NOR2x1, XOR2x2, XNOR2x2
     - 3,103 NOR2, 2,209 NAND2, 2,521 XOR2, 2,257 XNOR2
     - a changed condition, a synchronous reset in front of a spare flop
   * - complex gate
     - AO21x1, OA21x2
     - 8,166 AO21, 2,457 OA21
     - the commonest cells of the netlist, a term added to a condition
   * - multiplexer
     - AO22x1
     - 755
     - the kit has no MUX2 cell, and synthesis builds each multiplexer as an
       AO22 with an inverter
   * - inverter
     - 2 INVx1
     - 7,178
     - polarity, with the inverted output of a spare flop
   * - flop
     - 2 SDFHx1
     - 12,113
     - a new register, the block's only scan flop
   * - delay
     - 2 BUFx2
     - 2,782, and 4,067 hold buffers
     - hold repair, with the cell that the flow's hold repair uses
   * - buffer
     - BUFx4f
     - 365
     - setup repair of a long or loaded net
   * - clock gate
     - ICGx1
     - 293
     - a gated register group for a new function
   * - tie
     - TIEHIx1, and the group's TIELOx1
     - 152 TIEHI
     - a constant

A full group holds all of these, 20 cells in 2.46 um2 with its two
tie-low cells. A logic group leaves out the flops, the clock gate and the tie-high
cell. Every gate input of a group is tied to one of its TIELOx1 cells, at
most 16 inputs a tie cell, and every output is open. Gates and ties are
dont_touch, so no repair resizes, moves or removes them.

Spare flops are handled apart, because the tree builder stops on a register
that it may not touch, and pads the branch of a clock gate that drives only
a few registers. A spare flop takes its clock from ``clk`` at the spare
stage. Its data input is tied low, and the scan stitch puts it on a chain
like every other scan flop, so the 16 chains stay within 0.12% of their
mean. The clock tree stage takes the spare flops' clock pins off before the
tree is built. After the tree and its pads, it hangs each spare flop on the
nearest leaf net of ``clk`` behind a clock gate whose leaf buffer is within
20 um, or else on the nearest leaf net of either kind. A spare flop then
draws clock power only while that gate is open, and takes the leaf's
arrival. An ECO that takes a spare flop connects its data input, keeps its
place in the chain, and moves its clock pin to a leaf net of the new
register's own clock group where that differs from the leaf it hangs on.
The flop has no reset pin, like every register of the
block, so a synchronous reset goes through a spare NOR2 or AND2 in front of
its data input. Its output is inverted, and a spare inverter gives the true
value.

The spare stage runs after global placement, ahead of the scan stitch. It
reads the core, the macros with their 2 um halo and the placement
blockages from the database, and puts a full group on every point of a
triangular lattice of 30 um pitch, which no point of the plane is further
than 17.3 um from. A point inside a keep-out moves to the nearest free
three-row box within 12 um or is dropped. Where the placed cells cover more
than 35% of a window around the point, a logic group is added halfway to
the next lattice point of its row. Last, every placed cell that is still
further than 17.5 um from a full group gets one at the nearest free box
within 14 um. The 2.5 um left to the 20 um target cover the spread of a
group's cells around its centre and the moves of legalization. Cells that global placement left over a macro count from the
macro's edge, where legalization will put them.

Readiness is measured on the final layout by a project script. For every
register and logic cell it counts the spares of each kind within 20 um,
centre to centre: at least two flops, four two-input gates, two inverters
and two delay cells. The spares may take at most 3% of the standard-cell
area. The script reports the distribution of the distance to the nearest
spares of every kind, their area and their share of the power, and the
hand-off carries the list of spares with their kind and place.

Sizes and margins
-----------------

Cache geometry
~~~~~~~~~~~~~~

512 KiB of 64-byte lines is 8,192 lines, or 512 sets of 16 ways, split into
two banks of 256 sets. The set index takes 9 address bits above the 6 offset
bits, which leaves a 21-bit tag of a 36-bit address. A way entry needs 21 tag
bits, 2 state bits, 3 flag bits, a 3-bit RRPV and 2 parity bits, 31 in all,
which fits the 32-bit entry with one bit reserved. Sixteen ways make 512 bits
a set, four 128-bit macros per bank. The training table's 1,024 regions fill
two 256x128 macros at two 64-bit entries a word. The three counter tables hold
3 x 4,096 x 2 = 24,576 bits, one 256x32 macro each, and the sampler's 64 sets
of eight 32-bit entries fill the 64x256 macro.

Outline
~~~~~~~

The macro area follows from the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 28 24 10 18 20

   * - macro
     - size (um)
     - count
     - area each (um2)
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 10
     - 1,404.48
     - 14,044.80
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.10
     - 1,556.10
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 3
     - 351.12
     - 1,053.36
   * - total
     - 
     - 14
     - 
     - 16,654.26

Before synthesis we estimated about 6,900 um2 of standard cells, which at
53% asks for a core of (6,900 + 16,654) / 0.53 = 44,442 um2, 249.4 x 178.2 um
at 1.4:1. The last full synthesis gave 67,493 cells, 12,410 of them scan
flops, with 9,972.2 um2 of LEF area, 45% more than the estimate. The core then
needs (9,972.2 + 16,654.3) / 0.53 = 50,239 um2, and rounded to sites and rows
it is 266.112 x 189.000 um (50,295 um2, utilization 52.94%) in a die of
270.432 x 193.320 um. Repair during placement brought the cells to about
10,140 um2 (53.2%). The cell count is 38% above the estimate of 49,000 and
within the specification's ceiling of 98,000. An active training region costs
about 300 cells, so ``TRAIN_REGIONS`` moves the count by about 2,500 either
way over its range of 8 to 24, too little to reach the estimate.

The tag row needs 8 x 16.72 = 133.8 um for the macros, four 10 um pair
channels, the 12 um bank channel and two back-to-back gaps of 4 um, 193.8 um
in all. Pushed against the east edge it leaves 72.4 um to the west, where the
training pair (2 x 16.72 + 10 = 43.4 um wide) stands with 28.9 um to the
row's west end, so the two 84 um columns never stack. The dead-block row
(33.25 + 3 x 8.36 + 10 + 2 x 4 + 12 = 88.3 um wide and 46.8 um high) leaves
58.2 um below the tag row.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6e4f25c. The first full pass ran on commit
0a5eb11, which registers the MBIST bus in every SRAM wrapper, and it called
for one more change: its capture mode missed setup by 118.6 ps on 146 macro
inputs, all driven by the controller's MBIST enable. Commit 6e4f25c stages
that enable in each wrapper with the rest of the bus, and the bench passes on
it. Later RTL changes go through the design review again.

The outline follows from the first full pass (run F1 in the runs record),
whose final layout holds 75,272 cells of 10,768.9 um2 and 7,552 taps of
220.2 um2 beside the 16,654.3 um2 of macros. At 53% that asks for a core of
(10,768.9 + 220.2 + 16,654.3) / 0.53 = 52,157 um2, or 270.2 x 193.0 um at
1.4:1. Rounded to whole sites and rows the core is 270.216 x 193.050 um
(5,004 sites by 715 rows, 52,165 um2). Runs F1 and F2 put it in a die of
274.536 x 197.370 um with 2.16 um on every side, which is 1.391:1. From run
F3 on the die is exactly 1.4:1 at the same area, 275.422 x 196.730 um
(54,184.8 um2), and the core lies at (2.592, 1.890) um in it. Run F1 itself
was floorplanned from the synthesized area, with a core of 264.330 x
187.650 um (49,601.5 um2), and its final layout stands at 55.7%.

.. list-table::
   :header-rows: 1

   * - figure
     - run F1
     - outline at freeze
   * - core (um)
     - 264.330 x 187.650
     - 270.216 x 193.050
   * - die (um)
     - 268.650 x 191.970
     - 275.422 x 196.730
   * - utilization of the F1 layout
     - 55.7%
     - 53.0%

Timing budget
~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) with 32 ps of uncertainty and 5% OCV
(late 1.05 and early 0.95 on cells and nets), and 10% on the SRAM macros,
whose views are typical only. The flop figures are the kit's SDFHx1 in LVT at
SS, with a 40 ps clock slew and a 2.9 fF load. We assume 100 ps of clock path
on each side that the launch and capture trees do not share.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - item
     - ps
     - source
   * - clock period
     - 1066.7
     - 937.5 MHz
   * - setup uncertainty
     - -32.0
     - specification
   * - OCV on the unshared clock paths (2 x 5% of 100 ps)
     - -10.0
     - assumed
   * - clock to output, 77.5 ps x 1.05
     - -81.4
     - SDFHx1 LVT SS
   * - setup, 40 ps data and clock slews
     - -25.0
     - SDFHx1 LVT SS
   * - left for logic and wire, late derated
     - 918.3
     - 
   * - the same at nominal SS delay (/ 1.05)
     - 874.6
     - 

So a register-to-register stage has about 875 ps of logic and wire, some 12
to 15 gate levels. The stages around the SRAMs:

- Read (C2): the macro's access of 218 ps, derated by 10% to 240 ps, leaves
  1066.7 - 32 - 10 - 240 - 25 = 760 ps, or 724 ps at nominal delay, for the
  wire from the read-data pins to the C2 flops. Nothing else is on that path.
- Inputs (C1 and W): the macro asks 50 ps of setup and 50 ps of hold on
  every input. At FF the SDFHx1 has a clock to output of 41 ps, 39 ps early
  derated, so with the hold uncertainty of 8 ps an input from a flop that is
  clocked with the macro lacks 50 + 8 - 39 = 19 ps of hold. The macro clock
  pins are therefore clocked a designed amount earlier than the flops around
  them, at least 19 ps plus the skew between them, so that SRAM hold needs no
  buffers. The read data limit the offset from above: launched 196 ps after
  the earlier macro clock (218 ps early derated by 10%), they must still
  arrive after the C2 flops' hold, which allows an offset of up to about
  180 ps.

Port budgets count from the mean clock arrival at the registers, so the
clock insertion cancels. An input path from the pin to its first flop has the
period less the input delay, the uncertainty and the setup. An output path
from its last flop to the pin has the period less the output delay, the
uncertainty and the clock to output. Both are divided by 1.05 for the late
derate. A port register's own offset from the mean arrival comes on top,
and sign-off holds it small:

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - interface
     - delay outside
     - input path (ps)
     - output path (ps)
   * - fabric, west
     - 480 ps
     - 504
     - 451
   * - data banks, east
     - 375 ps
     - 604
     - 551
   * - memory controller, south
     - 535 ps
     - 452
     - 398
   * - GPU feedthrough, each side
     - 585 ps
     - 404
     - 351
   * - AHB-Lite, on ``hclk``
     - 1250 ps
     - 1136
     - 1082

The GPU feedthrough is the tightest: about 400 ps from a south pin to its
flop in the middle band, and about 350 ps from the flop, over the tag row, to
the north pin. The flops are therefore placed near the middle of the height
so that neither wire exceeds its share. ``tap_tdo`` is launched on the falling
edge of ``tck``, so its output delay of half a period counts from that edge.
These figures rest on the typical-only SRAM views and are estimates.

The budget above has no term for skew between the launch and capture trees.
In run F5 the worst path, the tag compare of tag pipeline 0 (``c3_data`` to
``c4_conflict``), launched from the gated ``rd_clk`` subtree 111 ps after its
capture flop's clock at SS on global-route estimates, and it closed at
+13.8 ps at sign-off. With the tree of release 1.1 those gated branches sit
at the early end of the clock, and run F6 closed at +34.8 ps at sign-off.
Its worst paths after the tree are the enables of the new clock gates,
whose clock arrives at the gate ahead of the registers below it (design
review, rows K15 and K17).

Clock tree
~~~~~~~~~~

The tree stage shapes the clock before and after the tree builder runs, so
that no branch sets the depth of the others. Release 1.0 left the builder's
defaults in place, and its tree had a mean ``clk`` insertion of 480.5 ps at
SS with 110.6 ps of skew (run F5), because one gate of up to 512 registers
drove a deep subtree of its own and the builder padded every other branch
to it with 50 delay buffers. The steps, in their order:

- Every clock gate of more than 64 registers is copied, one copy per group
  of nearby registers, found by halving the group along its longer side.
  Each copy is placed at its group's centre with the original's enable and
  test enable. The eight tag-pipeline gates become eight copies each.
- The tree is built in SLVT, with leaves of at most 14 registers within
  30 um and the clock gates grouped by four within 30 um. SLVT takes about
  50 ps off the mean for the same structure, for 2.4% of the cells.
- The tree is legalized. A branch buffer of the builder that drives only
  buffers and stands more than 45 um from their centre moves to it, and a
  clock gate more than 10 um from the only buffer it drives moves beside
  it. On run F12's placement the builder had left four branch buffers of
  the tag row at the macros' south edge, driving 100 to 130 um of wire up
  the channels, and legalization had put one copy of a tag pipeline 0 read
  gate on the far side of two macros from its tree (43 um, 65 ps).
- A delay buffer of the builder is removed where the registers below it are
  later, by more than half its delay, than the mean of the registers with
  no delay buffer above them, until none is. The builder pads every branch
  to the branches that it finds latest before legalization; on F12 those
  came out 5 to 20 ps earlier once legalized, while the median register
  carried 72 ps of delay buffers, and a trim to the mean of all registers,
  which the padding itself holds up, left the mean at 350.8 ps. Then each
  clock gate whose registers are more than 12 ps ahead of the mean gets a
  BUFx4 in front of its clock pin, up to three.
- A BUFx24 beside the ``clk`` port drives the wire to the root at the
  core's centre, instead of the constraints' BUFx2.

The 14 macro clock pins are taken off before the builder runs, because it
would put them on a macro tree clocked far ahead of the flops around them.
They get three trees of their own (the tag row in the north, the training
pair in the south-west and the dead-block macros in the south-east), each a
BUFx12f at the group's centre driving one BUFx4 beside every macro clock
pin. A group is fed either from a root buffer beside the builder's root or
from a second buffer at the ``clk`` port, through zero to eight BUFx4
stages. Neither source loads the builder's root. The read path above bounds
the offset of the macro clocks to between 19 ps plus the skew and 180 ps
ahead of the flops within 40 um of each macro, and we aim at 40 ps at FF.
Every source and chain length is measured after the tree, and the nearest
to the aim is kept. The south groups lie next to the port and 90 um from the
centre, so they are fed from the port. In run F6 the groups came 38.9
(north, from the centre, no stage), 40.3 (south-west, from the port, four
stages) and 61.0 ps (south-east, from the port, three stages) ahead at FF on
placement estimates, and the single macros 31.2 to 62.7 ps.

.. list-table::
   :header-rows: 1

   * - ``clk`` registers after the tree stage
     - run F5 (release 1.0)
     - run F6 (release 1.1)
   * - mean insertion at SS
     - 480.5 ps
     - 324.8 ps
   * - skew at SS
     - 110.6 ps
     - 55.2 ps
   * - mean insertion at FF
     - 247.5 ps
     - 186.6 ps
   * - skew at FF
     - 58.1 ps
     - 37.1 ps
   * - clock gates in the RTL, and after copying
     - 48, 48
     - 97, 175
   * - delay buffers of the builder, after the trim
     - 52
     - 31
   * - hold buffers after the tree
     - 5,556
     - 3,420

The figures are the tree stage's own clock report on placement estimates,
after the stage's repair, over the 12,058 registers of ``clk``. The skew is
the spread from the earliest to the latest register, and the macro groups'
planned offsets are reported apart. The ECO reports the same figures on the
extracted route, where run F6 read a mean of 313.3 ps and a skew of
111.7 ps at SS (180.2 and 63.7 ps at FF). The late end there is nine leaf
nets of tag pipeline 0 whose leaf buffer the legalization left 23 to 33 um
from its registers, which also break the 60 ps clock slew limit at TT
(design review, row K16).

Clock wires are estimated on M5 during the tree stage, and the router lays
them on M4 to M7. The global router lays the clock nets differently on each
run, which moved hold by up to 40 ps between two routes of one placement in
run F3. Hold is therefore repaired after the tree on placement estimates
with 8 ps of margin, and after routing on extracted parasitics, where the
clock is known, in two ECO rounds: the first with 4 ps of margin, the
second, on an extraction of the first one's route, with 6 ps wherever hold
is under +2 ps. The first round repairs setup to 20 ps and the second to
30 ps, since the nets that a round changes keep the resizer's estimates
until they are routed. Global route repairs only setup, slew and
capacitance, and repeats setup repair on parasitics estimated again from
the finished incremental route while setup is negative (design review, row
K14).

The first ECO round begins with the resizer's power recovery, on the
extraction of the route and the func constraints, with SLVT barred and the
clock network kept as it is: it takes down the repeaters and gates that
placement, tree and global-route repair sized for their own estimates and
that have slack to spare on the routed layout. The round's slew, setup and
hold repairs follow it and give back what it takes below the round's
setup margin. On run F11's first round, the recovery alone took 805 cells
down and sign-off's power check from 58.063 to 56.508 mW (trial Q1 in the
runs record), before any slew repair or route; on run F12's repaired and
routed first round the check read 58.083 mW, so the saving does not carry
over at that size, and the power goal is still missed there.

After the ECO rounds, a Vt recovery stage gives LVT cells with setup slack
to spare their RVT twins, which have the same outline and pins, so no cell
moves and no wire changes. In the workload window an RVT cell switches with
a little less internal energy than its LVT twin and leaks less; it is also
slower. The stage reads the extraction of the last route with every case
analysis lifted, so func, capture and bist paths and the scan paths are
timed together. A cell is a candidate if every pin has more than 45 ps of
setup slack at SS. The clock network keeps its cells, and so do the
exclusive-or cells and the half adder, whose timing groups differ between
the kit's SS and FF views of RVT. Every candidate is swapped, and a swapped
cell goes back to LVT if any of its pins falls under 30 ps of setup, if a
register's data input falls under 4 ps of hold at SS or FF, or if a pin it
drives is over 80% of the 320 ps slew limit. Every endpoint under a margin
afterwards must have been under it before and be no worse (0.5 ps allowed
for the lighter clock pins of the swapped registers), and no pin may be
over a slew or capacitance limit that was not, or the stage fails. Hold in
shift mode, where clk and hclk cross without the false paths of the func
constraints, and hold at TT are left to sign-off. On run F12's first round
(trial Q5 in the runs record), 46,134 cells went to RVT and sign-off's
power check went from 58.083 to 57.648 mW.

Between the second round and the Vt recovery, a slew ECO buffers every net
with a pin over 98% of the 320 ps slew limit, at SS or FF, on the
extraction of the second round's route, which judged the nets it changed on
its own estimates. On run F12's route three pins ended at 320.4 to 324.8
ps, two of them at the far end of a scan-enable net of 31 group buffers
whose BUFx24 driver switches in 19 ps, so only a buffer helps. Only the new
and resized cells move. Their nets, their neighbors' nets and, as in the
ECO rounds, every net on a pin with an M2 shape are routed again, since a
kept wire on such a pin stops the router in a later session. A route that
stops on a pin without access point (DRT-1231) is retried twice, each time
with the nets of every named pin's cell stripped, before the whole block is
routed again. The far loads of a split
net are cut into groups of at most eight, each with a BUFx4f halfway
between the driver and the group's centre, since the resizer's own repair
judges these nets on its wire estimate and leaves them as they are. The Vt
recovery stage then connects the spare cells' supply pins, which
global_connect skips on cells marked dont_touch; their rails abut the rows'
in the layout, so only the database's connection was missing.

The tree builder hangs a few registers on nets that also drive clock
buffers, whose wires span tens of um. After the tree such a register moves
to the nearest leaf net of the same gate, if its driver is within 15 um,
which also clocks it at the depth of its siblings. In run F3 one of them had
66.6 ps of clock slew at TT, against 60 ps.

The tree builder clusters registers by distance and does not see the
macros, so a leaf net can take registers from both sides of an SRAM, and
the router then takes its wire round the macro. After the tree, a leaf net
with registers on two sides of a macro (west and east within its rows, or
south and north within its columns, with the 2 um halo) is split: the
smaller side gets a copy of the leaf buffer on the same input net, and
both buffers move to their registers' centre (design review, section Leaf
nets across a macro).

Port budgets count from the mean clock arrival at the port registers, so a
port register far from that mean loses the difference. After the tree a
port register more than 30 ps from the mean moves to a leaf net of the same
clock gate within 25 um whose registers are clocked nearer the mean. The
ECO repeats this on the extracted clock for registers beyond 40 ps, once the
worst is over 45 ps (the limit is 53.3 ps), and a leaf net left without a
register loses its buffer.

Power
~~~~~

The figures below come from run F5's sign-off power report at TT, in mode
func over the workload test's stream window, read by
``scripts/power_breakdown.py``. The script groups the instances by their
connectivity in the final layout. Every buffer or inverter on the nets walked
from ``clk``, ``hclk`` and ``tck`` through buffers and clock gates counts as
a clock-tree buffer, which takes in the delay buffers and the SRAM clock
trees. Hold buffers are the ones that repair names ``hold``. The macros show
their whole power, every other group its internal and switching power only,
and the leakage of all standard cells has a line of its own.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - instances
     - mW
   * - macros
     - 14
     - 37.82
   * - flops
     - 12,267
     - 10.18
   * - lockup latches
     - 4
     - 0.00
   * - clock-tree buffers
     - 1,875
     - 9.17
   * - clock gates
     - 48
     - 0.03
   * - hold buffers
     - 7,032
     - 0.22
   * - other logic
     - 52,305
     - 5.46
   * - fill, decap and taps
     - 168,225
     - 0.00
   * - standard-cell leakage
     - 241,756
     - 0.11
   * - total
     - 241,770
     - 62.99

With their leakage, the clock-tree buffers and gates draw 9.21 mW and the
flops and latches 10.21 mW, which are sign-off's clock and sequential
figures. Of the clock-tree buffers' 9.17 mW, 6.88 mW is drawn ahead of every
clock gate of ``clk``. The macro figures rest on the typical-only SRAM views
and are estimates.

Of the 12,267 flops, 6,081 (49.6%) are behind a clock gate, and they draw
2.59 mW of the flops' 10.18 mW. The 5,986 ungated flops on ``clk`` draw
7.56 mW. A gate is open in the share of its clock's cycles given below,
which is the toggle rate at its GCLK pin over that of its clock port. Gates
are named by their wrapper instance.

.. list-table::
   :header-rows: 1
   :widths: 52 14 18 16

   * - clock gate
     - flops
     - open
     - flops (mW)
   * - ``g_bank[0].u_pipe.u_rd_gate``
     - 512
     - 59.5%
     - 0.43
   * - ``g_bank[1].u_pipe.u_rd_gate``
     - 512
     - 53.4%
     - 0.40
   * - ``g_bank[0].u_pipe.u_c5_gate``
     - 464
     - 59.5%
     - 0.36
   * - ``g_bank[0].u_pipe.u_c4_gate``
     - 464
     - 59.5%
     - 0.35
   * - ``g_bank[1].u_pipe.u_c5_gate``
     - 464
     - 53.4%
     - 0.32
   * - ``g_bank[1].u_pipe.u_c4_gate``
     - 464
     - 53.4%
     - 0.31
   * - ``g_bank[0].u_pipe.u_wr_gate``
     - 497
     - 17.1%
     - 0.12
   * - ``g_bank[1].u_pipe.u_wr_gate``
     - 497
     - 10.0%
     - 0.07
   * - ``u_train_table.u_s1_gate`` to ``u_s5_gate``, five gates
     - 620
     - 9.7%
     - 0.11
   * - ``u_train_table.u_wdata_gate``
     - 119
     - 6.3%
     - 0.01
   * - ``u_dbp_sampler.u_word_gate``
     - 256
     - 7.6%
     - 0.03
   * - ``u_dbp_sampler.u_wdata_gate``
     - 256
     - 7.6%
     - 0.03
   * - ``u_dbp_counters.u_wdata_gate``
     - 96
     - 4.3%
     - 0.01
   * - ``u_region_train.g_region[0..7].u_footprint_gate``, eight gates
     - 256
     - 4.4 to 17.3%
     - 0.04
   * - ``u_region_train.g_region[0..7].u_tag_gate``, eight gates
     - 200
     - 0.5 to 1.0%
     - 0.00
   * - ``u_region_train.g_region[0..7].u_counter_gate``, eight gates
     - 64
     - 1.7 to 3.2%
     - 0.00
   * - ``u_region_trigger.u_capture_gate``
     - 82
     - 3.4%
     - 0.00
   * - ``u_region_trigger.u_result_gate``
     - 46
     - 3.4%
     - 0.00
   * - ``u_mbist.u_status_gate``
     - 126
     - 0.0%
     - 0.00
   * - ``u_regs`` capture, log and read gates, and its hold gate on ``hclk``
     - 86
     - 0.0%
     - 0.00

Release 1.1 takes the same report on its own layouts: run F6, the first
pass with the release's clock gates, and run F10, the release pass. The
groups compare as follows, in mW.

.. list-table::
   :header-rows: 1

   * - group
     - run F5 (1.0)
     - run F6
     - run F10 (1.1)
   * - macros
     - 37.82
     - 37.81
     - 37.78
   * - flops
     - 10.18
     - 7.96
     - 6.12
   * - clock-tree buffers
     - 9.17
     - 8.20
     - 7.56
   * - clock gates
     - 0.03
     - 0.16
     - 0.29
   * - hold buffers
     - 0.22
     - 0.11
     - 0.13
   * - other logic
     - 5.46
     - 5.56
     - 5.58
   * - standard-cell leakage
     - 0.11
     - 0.19
     - 0.21
   * - total
     - 62.99
     - 60.00
     - 57.68

In run F6, 8,071 of the 12,267 flops are behind one of 175 clock gates
(97 in the RTL, copied by the tree stage), and the 3,996 ungated ``clk``
flops draw 5.25 mW. The clock buffers ahead of every gate draw 4.95 mW,
against 6.88 mW in F5.

In run F10, 10,225 of the 12,267 flops (83.4%) are behind one of 293 clock
gates (164 in the RTL, copied by the tree stage), drawing 3.46 of the
flops' 6.12 mW, and the 1,842 ungated ``clk`` flops draw 2.63 mW. Of the
clock-tree buffers on ``clk``, 444 ahead of every gate draw 3.79 mW and
1,488 behind a gate 3.72 mW. The report is ``make power-breakdown`` on that
layout (``build/pfe/reports/power_breakdown.txt``).

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of the supply per rail at 1.25 times full load.
Static drop is linear in current, so that is 3 / 1.25 = 2.4% at full load,
the figure the sign-off analysis checks at the workload's power. It runs at
the typical corner, 0.7 V, so the limit is 16.8 mV. The block is one level
fed straight from the bumps, so it holds the whole limit.

Over the tag row the macros set the current density. A macro draws
2.52 mW over its 1,404.5 um2 footprint, 1.79 W/mm2. With the checkerboard each
rail has one bump per 2 x 50 x 50 = 5,000 um2, which at that density carries
1.79 W/mm2 x 5,000 um2 = 9.0 mW, or 12.8 mA at 0.7 V. We treat the bump's
share of the mesh as a disk of the same area, radius b = 39.9 um, fed at a
central footprint of equivalent radius a and loaded evenly. The drop from the
footprint to the rim is::

    dV = R_s * I / (2 * pi) * (ln(b / a) - 1/2 + a^2 / (2 * b^2))

where R_s is the mesh's sheet resistance. M8 and M9 are taken at
0.401 ohm per square, as in the sign-off analysis. Straps of width w at pitch
p for one rail act, along their direction, as a sheet of 0.401 x p / w. The
grid has M8 straps of 1.6 um and M9 straps of 2.0 um, both at a 10 um pitch
per rail, 2.5 and 2.0 ohm per square. Over the tag row the M8 straps are
2.0 um at an 8 um pitch, 1.6 ohm per square. Current spreads in x on M8 and in
y on M9, so the mesh acts as a sheet of sqrt(2.5 x 2.0) = 2.24 ohm per square,
and sqrt(1.6 x 2.0) = 1.79 over the tag row. We assume a bump pad of
16 um, whose equivalent disk has a radius of 0.59 times its side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - source model
     - a (um)
     - bracket
     - dV / R_s (mV per ohm)
   * - single point on one 1.6 um strap
     - 0.8
     - 3.41
     - 7.0
   * - 16 um pad footprint on the straps
     - 9.4
     - 0.97
     - 2.0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mesh at the tag row's density
     - R_s (ohm per square)
     - single point
     - pad footprint
   * - 1.6 um straps on M8, 2.0 um on M9
     - 2.24
     - 15.7 mV, 2.2%
     - 4.5 mV, 0.64%
   * - over the tag row, wider M8 straps
     - 1.79
     - 12.5 mV, 1.8%
     - 3.6 mV, 0.51%

A single source point per bump would leave almost nothing of the limit for
the rest of the grid, which is why the analysis models the pad. With the pad,
the mesh over the tag row takes 3.6 mV, and about 13.2 mV is left for the vias
and the M7 to M1 grid under the mesh, which the sign-off analysis checks.

The estimate holds for the logic band as long as the logic's density stays
below that of the tag row, that is while the standard cells draw less than
1.79 W/mm2 x (52,165 - 16,654) um2 = 64 mW at full load. In the first full
pass they drew about 24 mW of the workload's 62.5 mW, and the 14 macros the
rest. The macro figures rest on the
typical-only SRAM views and are estimates.

Sign-off measured 2.26% (VDD) and 2.30% (VSS) in run F2, and 2.27% and
2.36% at 62.9 mW in run F3 on the 1.4:1 die, whose worst VSS point lay at
the north edge above the tag row, where the M8 straps then stopped 10 um
short of the core's top edge. With the upper M8 straps counted down from
that edge, and the load and the bump pitch as they were, run F5 measured
2.28% (VDD, 16.0 mV) and 2.27% (VSS, 15.9 mV) at 62.99 mW, with the cells
of both ECO rounds in place. The strap widths, pitch and via arrays were
not changed.
