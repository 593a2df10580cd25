Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second round on the plan gave cases
13 to 17. Each row gives the failing case, its severity, the fix (or why there
is none) and the test or run that covers it. The status of each test is in
the README's status table and known issues, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A track with its middle axial hit in owned cell 2 has its inner hit in the neighbouring sector, so neither board sees all six hits. About 3% of tracks lose an axial hit, which caps efficiency near 93%.
     - high
     - Overlap bands of 8 axial and 16 stereo cells per side are delivered. A track belongs to the owner of its middle axial cell. The 55 hits per layer are read as delivered hits, because 199 would exceed the 192-hit link.
     - Model efficiency run (tracks across sector and engine edges in every event); testbench cases ``top_A_engine_edge`` and ``top_B_engine_edge``; engine vector cases ``engine_A_edges`` and ``engine_B_edges``
   * - 2
     - At 21.5% occupancy with +-6 cell windows, the 99.9th percentile of pairs per engine reaches 161 to 227 against 4 lanes x 48 cycles.
     - high
     - Only cell pairs with ``|a + b| <= 2`` (A) or 3 (B) are enumerated. Lanes and line units are sized from the model.
     - Model efficiency run, engine load at the 99.9th percentile; engine vector cases ``engine_A_dense`` and ``engine_B_dense`` with every overflow count
   * - 3
     - A fake axial triplet next to a real track passes the line test with the track's stereo hits, so the stereo hits end up in two seeds.
     - medium
     - The line unit picks one stereo hit per layer by the best line residual, and the resolver and merger check all six hit IDs.
     - Engine vector cases ``engine_A_stereo_fake`` and ``engine_B_stereo_fake``; testbench cases ``top_A_stereo_fake`` and ``top_B_stereo_fake``; model test that no hit ID appears in two output seeds
   * - 4
     - Counting latency to the first output symbol hid 620 ns. To the last seed symbol the plan took 2.22 us.
     - high
     - Latency is counted to the last seed symbol and is fixed at 95 symbols (1979 ns).
     - Testbench latency assertion (950 bits) on every event of every case
   * - 5
     - Frames start on the first symbol boundary of their slot, which moves by 0 to 8 bits. A lag fixed in slots gives a latency that varies by one symbol.
     - medium
     - Output frame ``n`` starts a fixed 95 symbols after input frame ``n``, so the latency is constant to the bit.
     - Same assertion, constant over at least five consecutive events
   * - 6
     - Variant B's window of 17 cells spans five words of four cells, two in one bank.
     - medium
     - The engine reads its slot window as the RTL needs, the model fixes only the order of pairs and the cycles per middle hit.
     - Engine vector cases of variant B (``engine_B_nominal``, ``engine_B_edges``)
   * - 7
     - One block RAM port writes 48 words per event period against 137 words of hits and seeds.
     - medium p
     - Records are striped over the eight re-buffer block RAMs in 288-bit rows.
     - Spy buffer (not built yet)
   * - 8
     - A transmit buffer is reset on one side only and resends old entries under a new header with a good CRC.
     - high
     - A dual-clock buffer takes both domains' resets, clears both pointers and accepts nothing until both sides are out of reset. Lost events are flagged.
     - Testbench cases ``top_A_reset_tx``, ``top_A_reset_rx`` and ``top_A_reset_core``; link loopback testbench resets of each domain
   * - 9
     - A machine-domain reset restarts the event counter, so a later event lands in the bin space of an event still being tested.
     - medium
     - Buffers are indexed by the core sequence count, which only increments. The event number is data, and events in flight at a reload are flagged.
     - Testbench cases ``top_A_reset_machine`` and ``top_A_sync_shift``
   * - 10
     - A late acknowledge from a lost machine clock is taken as the answer to the next register read.
     - medium
     - Tagged requests, mismatched acknowledges discarded, accesses to a domain without a clock refused at once.
     - Register port (not built yet)
   * - 11
     - Three consecutive accepts: the third copy starts after its pre-buffer slot is reused, and an accept 16 slots back copies the wrong event.
     - medium
     - The copy is checked at start and end, and started only if it finishes before reuse.
     - Spy buffer (not built yet)
   * - 12
     - Reading a record over SPI takes 250 us while 52 records are written.
     - medium
     - Freeze register, readable write pointer and wrap count, and a trailer repeating the event number.
     - Spy buffer (not built yet)
   * - 13
     - A link clock divider can start in either of two phases, 4.17 ns apart, against the machine clock. The slot marker then has 8.33 ns or 4.17 ns, and output bits move by two bits between starts.
     - high
     - The divider is started by a sequence from the machine clock, its phase is detected and the sequence is repeated until the phase is right.
     - Top-level unit test of the divider start-up (``make top-unit``), with a divider model that starts in the wrong phase
   * - 14
     - Two hits on one wire: the second overwrites the first with no count. At 0.19 hits per cell this happens 2.7 times per layer and event.
     - medium
     - Two slots per cell. A third hit in a cell is dropped, counted, and flagged as hit overflow.
     - Model tests of the bins; engine vector cases ``engine_A_dense`` and ``engine_B_dense``
   * - 15
     - Accidental stereo roads: for one circle candidate the stereo windows hold 4.6, 3.1 and 2.4 unrelated hits, so about three accidental roads pass, and a real track can take another track's stereo hit.
     - high
     - The line test uses the exact positions with a z0 bound (``E12``, ``E23``) and the line residual ``M``, picks the match with the smallest ``|M| + 32*|E23|``, and a stereo conflict costs a seed only that hit. Fakes still win the ranking often, so the case stays open with the efficiency targets.
     - Model efficiency run (fake rate and losses by cause)
   * - 16
     - Nothing tells the transmitter which of the five slot phases it is in. After a transmit-domain reset the latency jumps by a symbol within every five events.
     - high
     - The machine domain keeps the slot phase (``n mod 5``) and sends it with every slot marker. The transmitter takes its frame pattern only from it.
     - Testbench case ``top_A_reset_tx`` with the latency assertion
   * - 17
     - The accept spacing rule refuses an event that the spy buffer has time to copy.
     - medium
     - No spacing rule. Accepts are queued and refused only when the copy cannot finish before its pre-buffer slot is reused.
     - Spy buffer (not built yet)

Compact engine proposal
-----------------------

The proposal of the run record "Compact engine study" (a line test on bit
arrays with two line units in variant A, and the ranking moved from the four
engines into the merger) changes the architecture, so it was reviewed in the
same way before any of it is built. The reviewer had the requirements, the
specification, the run records "Area study" and "Compact engine study" and
the model. The cases below were shown with the model at commit ``27e8b18``,
20,000 events at seed 1. None is covered yet, because the proposal is not
built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - With ranking in the merger, the limit of 32 examined seeds counts rejected seeds. The engines pass 17.5 seeds per event on average and 81 at most. In 9.3% of A's events seeds are left out while the frame carries fewer than 32 (9.4 on average), which loses 0.71% of the tracks in A and 5.9% in B with ``L`` of 4.
     - high
     - The merger examines four seeds per cycle (64 in all), or a filter stays in the engine. The seed overflow flag is set only when a seed that would have been sent is lost.
     - Efficiency runs that report merge overflow with fewer than 32 seeds sent; a board case with more than 32 seeds in one engine
   * - 19
     - The area does not fit. At 75% of the device (62,730 sites) the other units as measured, with 4,800 for the spy buffer and register port, leave 2,991 sites for four engines. Even with every shell reduction of the area study, the parts the proposal keeps at ``P`` of 4 (13,500 sites per engine by that study) reach 102% before any line unit. The bit arrays add 3,072 flip-flops per engine to an image already over the device's flip-flops. Even and odd seed banks in the merger fail in queue-index order.
     - high
     - No claim of fit before synthesis. Start from the area study's budget engine (``P`` of 2), which leaves about 2,800 sites per engine for two line units, the arrays and a 64-seed store.
     - Out-of-context synthesis of the compact engine and merger, summed against 62,730 sites and 83,640 flip-flops
   * - 20
     - The bit test loses tracks that the exact test finds: 1.9% of the tracks whose candidate had the right sides, against 8 tracks today. The first coincidence by offsets can fail ``M`` while the track's own is never tried, hits within ``T12`` and ``T23`` fall outside the bin windows (``E23`` of 2 at a bin offset of 2), and a hit can be masked by another in its bin. Output seeds reach ``|E12|`` of 57 and ``|E23|`` of 37, beyond ``T12`` and ``T23``.
     - medium
     - Test ``M`` on the first two coincidences, apply the exact ``T12`` and ``T23`` after the slot reads, and write the rule into the specification.
     - Efficiency run with the line-test losses split by cause; engine vectors for the ``E23`` case
   * - 21
     - Counters go dead or change meaning. The rank overflow counter is always zero with ranking in the merger, the line solution counter is always zero with bit arrays, and an engine passes up to 44 seeds (64 in B) against ``result_count`` of 0 to 16. In 74% of engine events a bin holds solutions of two hits and the later one is dropped without a count.
     - medium
     - Revise the overflow table and the engine-to-merger interface, with ``result_count`` up to 64 and a 64-seed store per event parity. Count a masked solution only when the selected bin's slot read shows a second hit, excluding ``d = 0``.
     - Engine cases with two hits in one bin, ``d = 0`` and more than 16 seeds in one engine, counters checked against the model
   * - 22
     - The study compares rows by the binomial error of each row, but every row runs on the same events, so a difference must be judged on the tracks whose outcome changed. Differences called smaller than their error are several times their paired error.
     - low
     - Report paired differences.
     - A paired mode of the efficiency run
