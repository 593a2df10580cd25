Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second round on the plan gave cases
13 to 17, a review of a compact proposal cases 18 to 22, and a review of the
coincidence engine cases 23 to 32. Each row gives the failing case, its severity, the fix (or why there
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
     - The copy is checked at start and end, and started only if it finishes before reuse. The pre-buffer slot of an event is the number of slots before it that ran their full length, so a burst of syncs cannot bring the reuse closer, and an accept of a cut slot is refused.
     - Spy benches of ``make regs-test`` (``tb_spy``, ``tb_accept_front``) and ``make regs-spy-accept``; testbench cases ``top_A_registers`` and ``top_A_spy_burst``, ``top_B_spy_burst``
   * - 12
     - Reading a record over SPI takes 250 us while 52 records are written.
     - medium
     - Freeze register, readable write pointer and wrap count, and a trailer repeating the event number.
     - Spy bench ``tb_spy`` of ``make regs-test`` (freeze, mismatch, record number wrap)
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
     - Testbench cases ``top_A_reset_tx``, ``top_A_reset_tx_burst`` and ``top_B_reset_tx_burst`` with the latency assertion; ``make link-tx-reset``
   * - 17
     - The accept spacing rule refuses an event that the spy buffer has time to copy.
     - medium
     - No spacing rule. Accepts are queued and refused only when the event is more than 13 slots old when its copy would start, so the copy stays ahead of the writer that reuses its pre-buffer slot.
     - Spy bench ``tb_spy`` of ``make regs-test`` (late accepts, full queue) and ``make regs-spy-accept``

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

   * - 23
     - The merge order, not the budgets, caps the efficiency. With every limit lifted (``K`` of 3, ``P`` of 16, ``L`` of 8, ``QUEUE`` of 1024, ``STORE`` of 256 and ``MERGE`` of 256, with ``P`` of 32 and ``L`` of 16 in B), A reaches 0.6882 and B 0.5047. A then loses 26.5% of its tracks in merging, 94% of them (26,344) to a fake seed. The winning seed shares two axial hits with the lost one in 12,679 cases, one in 11,075 and none in 4,191. A seed that differs from a track in one axial hit has an ``|R|`` anywhere within ``T_R`` of 28 u, against a sigma of 6.5 u for the track's own ``R``, and the median winner has ``|R|`` of 4 and ``|M|`` of 105 against 6 and 270 for the seed it beat. ``C_R`` of 32 gains only 0.4 points. With the planned parameters the engines store a seed with the exact axial hits of 93.3% of A's tracks and 87.4% of B's, and a merge that takes real seeds first finds 92.7% and 87.0% (4,000 events, seed 11), against 67.4% and 47.0% with the planned order.
     - high
     - None within the present cost. The merge order must be chosen with the model against the real-first bound before the merger is built. Even that bound is below 98% and 95%, so the engine's own losses (cases 24 to 26) must also be closed, or the target and the efficiency definition settled with the customer.
     - Efficiency run of each variant with the real-first merge bound and the losses by cause, run paired against the planned order
   * - 24
     - Variant A's limits do not close the plan's own loss budget. The specification leaves 0.8% for every loss other than hit inefficiency, truncation takes 0.40% of it, and each of these stages loses more on its own: bin overflow 1.10% (two slots), pair overflow 1.87% (``P`` of 4, pairs per engine 270 at the 99.9th percentile against 144 lane cycles), line overflow 1.46% (``L`` of 2, candidates 96 at the 99.9th percentile against 72 line starts), line test 2.84% and merge overflow 1.33%. The single fixes remove their own loss, ``K`` of 3 from 1,160 tracks to 50, ``L`` of 4 from 1,544 to 0 and ``P`` of 8 from 1,974 to 167 (line overflow then grows to 2,800), but each gains only 0.1 to 0.5 points while case 23 stands.
     - medium
     - Give each stage a loss share that sums to 0.8% and size it from the model with case 23 fixed. ``K`` of 3, ``P`` of 8 and ``L`` of 4 together bring the bin, pair, queue, line and store losses to 0.74%, but merge overflow then rises to 2.14% (case 26), and four line units do not fit as the unit stands (case 27).
     - Efficiency run of A with losses by cause against a written budget per stage, paired with the present parameters
   * - 25
     - Variant B's load is three times A's, not the 1.81 or 1.65 of the section "Variant B", and B has only twice A's lanes and line units. With ``T_R`` of 96 the pair rule spans 14 values of ``i + o``, not five or six, so a step holds about ten pairs. Per engine and event B has 122.4 pairs (A 41.5), 70.5 candidates (A 24.9) and 20.2 seeds (p99.9 105, max 123, against ``STORE`` of 64). B loses 5.5% of its tracks to pair overflow, 5.7% to the queue (which becomes line overflow with ``QUEUE`` of 256, because four units start at most 144 candidates), and 1.0% to the store. A step goes whole to one lane and must finish by cycle 35, so even 32 lanes leave 3.3% of the tracks to pair overflow.
     - high
     - Split a step's pairs over free lanes, and size ``P``, ``L``, ``QUEUE`` and ``STORE`` of B from B's own percentiles, then check the area (case 27). Rewrite the section "Variant B" from the present rules.
     - Efficiency run of B with load percentiles and losses by cause, and an engine vector case with one step of more than 36 pairs
   * - 26
     - The merger examines at most 48 seeds, and the schedule has room for no more than 50 at two per cycle (results at core cycle 124, merge to cycle 149). The engines store 36.8 seeds per event in A and 80.9 in B, and the merger examines its full 48 at the 99.9th percentile in both. Seeds are left out in 26% of A's events and 75% of B's (14,920 of 20,000), and the tracks lost as merge overflow are 1.33% in A and 10.9% in B.
     - medium
     - Resolve hit conflicts among each engine's own seeds before the merger, or examine four seeds per cycle. Neither helps much until case 23 is fixed, since B with ``STORE`` of 128 and ``MERGE`` of 256 reaches only 0.4850.
     - Efficiency runs of both variants reporting left-out seeds with fewer than 32 sent; a board case with more than 48 stored seeds
   * - 27
     - The line unit alone exceeds the area aimed for. Each unit cuts three windows of 61, 63 and 65 bins from the 256-bin stereo arrays at any bin offset and searches 61 positions in six offset classes, every cycle. A trimmed logarithmic shifter of four stages needs at least 1,998 LUT4 for the three windows (two LUT4 for the 4:1 multiplexer of each output bit and stage, 3,996 as mapped by yosys 0.69 ``synth_ecp5``), and yosys maps the search and choice to 1,870 LUT4 sites, so one unit takes about 3,900. A's two units take about 7,700 of the 10,000 aimed per engine, before the step lanes, bins, exact tests, queue and store. B's four units take about 15,500 per engine and 61,900 for the four engines, 74% of the device, while B must fit in A's totals.
     - high
     - Synthesize one line unit and one step lane out of context before ``P`` and ``L`` are fixed, and derive the engine area in the specification. B needs a cheaper stereo search (for example windows cut once per step and shared by its candidates) or fewer units.
     - Out-of-context synthesis of the line unit, step lane and engine of both variants, summed with the shell against 83,640 LUT4 and 83,640 flip-flops
   * - 28
     - A burst of slot markers reopens the bin space of an event under test. Slot ``n`` starts at core cycle 0 and slot ``n+1`` at 48. Syncs on the next three machine cycles (core cycles 50, 52 and 54) send markers ``n+2`` to ``n+4``. Slots ``n+1`` to ``n+3`` are cut short and dropped, but event ``n`` is not, and event ``n+4`` opens space ``(n+4) mod 4``, event ``n``'s own, at core cycle 78, test cycle 4 of event ``n``. Event ``n`` is then tested on event ``n+4``'s hits and goes out with only the reload flag. If the seed store halves follow the sequence count's parity, a single sync at core cycle 50 already lets event ``n+2`` write seeds from about cycle 130 into the half that the merger reads for event ``n`` until cycle 151.
     - medium
     - A new event that drops the event before it takes that event's context and bin space, and the sequence count steps only with an event that the next slot does not cut short, so the last event of a burst opens the space of the slot it cut, never the space of an event that is tested. Every slot of a burst is a slot start of its own for the sequencer, the receive banks and the transmitters, which tell the slots apart by the tag. The seed store halves alternate by tested event.
     - Sequencer testbench with syncs on three consecutive machine edges after a slot start, checking every bin open against the spaces still tested; top-level cases with a burst of syncs followed by checked traffic
   * - 29
     - Seeds of one bucket are merged in engine and queue order, so a worse seed wins a tie. A bucket spans 8 units of cost. In the merger replay (3,000 events, seed 7), 272 of variant A's 15,725 tracks (1.7%) were lost to a seed of the same bucket with a higher exact cost.
     - medium
     - Merge in order of the exact cost (8 bits, saturating), then engine and queue index. The interface then passes 8 bits per stored seed instead of 4.
     - Merger unit test with two conflicting seeds of one bucket in reversed engine order; efficiency run with the change
   * - 30
     - The bit arrays of four bin spaces take 6,144 flip-flops per engine (1,536 per space), 24,576 in four engines, or 29% of the device's flip-flops, because a one-cycle clear and whole-window reads leave no other storage. An event's arrays are read only in its test cycles (core cycles 74 to 113), and the next-but-one event opens its space at core cycle 120, so two array spaces are enough. Only the slot data, which the line pipeline reads until cycle 124, needs more.
     - low
     - The built bin layers keep the four spaces of every cell in LUT RAM addressed by the space, so the arrays take no flip-flop per space (run record "Engine size", bin layer row). Two spaces would not save LUT RAM, because a DPR16X4 holds sixteen entries and the read width, four bits per DPR16X4, sets their number (run record "Bin layers of the coincidence engine").
     - Engine testbench with back-to-back events and the case 28 sync burst, checking every event against the model
   * - 31
     - The router's late drop can never happen, so its counter can never be seen to count. The last hit is pushed in window cycle 39 and a queue holds at most eight hits, so every queue is empty by window cycle 47. The 52-cycle window is also longer than the 48-cycle slot, and from window cycle 48 the same queues take the next event's pushes, so a late hit, if one existed, would be written while the next event's bin space is already open.
     - low
     - Drop the late rule and its counter, or replace them by an assertion that every router queue is empty at window cycle 48.
     - Router testbench assertion at window cycle 48 on every event, seen to fail once with a queue held back
   * - 32
     - A seed that loses a stereo hit in the merger keeps the slope and z0 bins computed from it. When seed Y shares only its layer 3 stereo hit with an accepted seed X, Y is sent without that hit's ID, but its slope bin (``w2 >>> 2``) and z0 bin (``E23 >>> 1``) still come from that hit's position, so two output seeds carry line parameters from one stereo hit and nothing in the seed word says so. In A, 6,353 found tracks (9.0% of those found) had a stereo hit removed.
     - low
     - Recompute the line bins from the stereo hits that remain, or mark such a seed in its quality field.
     - Merger unit test with two seeds sharing a layer 3 stereo hit, checking the second seed's word against the model

Coincidence engine review
-------------------------

The coincidence engine of the specification (sections "Seeding engine" to
"Parameters", "Event schedule and fixed latency" and "Unit interfaces") was
reviewed in the same way, against the requirements and the earlier cases.
Unless a row names another run, figures come from the model at commit
``73fc2a5`` with
``PYTHONPATH=model python3 -m seeder.efficiency --variant A --events 20000 --jobs 3 --seed 1``
(and ``--variant B``, and ``--set`` for the parameters a row names), which
gives 0.6705 in variant A and 0.4672 in variant B. Case 18 is not fixed. The
merger examines 48 seeds, and the seed overflow flag is still set whenever a
seed is left unexamined. In a replay of the merger on 3,000 events (seed 7),
that flag was set in 788 events of variant A, every one with fewer than 32
seeds sent, and in 550 of them no left-out seed could have been accepted
(2,264 and 1,097 in variant B). Case 19 is not fixed, because the plan gives
no area for the engine (see case 27). Case 20 is fixed only in part. The exact
``T12``, ``T23`` and ``T_L`` are applied after the choice, but one coincidence
is still taken, and the offsets of one bin on layer 5 and two on layer 1 do
not cover ``T23`` and ``T12``. Of the real tracks whose own stereo hits pass
the exact bounds (20,000 generated events, seed 3), 1.6% in A (1,631 of
103,016) and 1.7% in B have their own bins outside the searched offsets, for
example ``E12`` of -22 and ``E23`` of 7 at ``dj3`` of 2. Case 21 is fixed
except for the masked stereo solution, which is still dropped without a count.
Case 22 is open as far as the specification shows, because its parameter
choices quote gains without a paired error.
