Syncs at any machine cycle
==========================

A sync may come at any machine cycle of a slot, alone or in a burst on
consecutive cycles. The slot it cuts short is dropped, every event of the
new timing is processed, and the events in flight keep their output time
with the reload flag (interface document, section "Sync and accept"). On
`e1e532b` only syncs at cycles 0, 7, 8 and 12 to 23 of a slot did that.
The five sync cases of the top-level testbench (``top_A_sync_walk``,
``top_B_sync_walk``, ``top_A_sync_burst``, ``top_B_sync_burst``,
``top_B_sync_realign``) fail there, all on the router's assertion:

::

    [121188000] %Error: hit_router.sv:73: ... hit_router: lane 0 presented a hit outside its routing cycle

and, with the assertion let through, on the output of the walk of A:

::

    check: event 101: word 000000000b flags ffffff, expected 0000050000 000000
    check: 299 events compared with expected.txt, ... 281 problems

Causes and fixes
----------------

The slot timer raises ``m_slot_start`` in the first cycle of every slot, so
syncs on consecutive edges, or a sync on the edge after a slot start, hold
it high for two or more cycles. The sequencer, the receive banks and the
transmitters took a slot start on its rising edge only and merged the cut
slot with the new slot 0. They now also take one where the tag steps while
``m_slot_start`` stays high.

The transmit record writer found out about a dropped slot only when the
next record came one tag ahead, and then wrote it four positions late,
after the header decision at core cycle 157.33, so event 0 went out
flushed for a sync 2 to 6 cycles in. Its 56-cycle time-out fired before
the new slot's record for a sync 5 or more cycles in and lost that record's
valid in the skip state, so event 1 went out flushed as well. The writer
now marks the tags of cut slots from the markers and steps through them as
soon as it reaches them. A record is taken as missing by core cycle 156 of
its own slot, a record valid during a step through is kept, and a group
counts as written while the writer is less than half the positions past
it. The frame schedule gives every marker a free entry, because a burst of
three syncs overwrote the entry of tag mod 4 of a frame in flight.

The receive banks stepped a lane's progress through a cut slot while the
lane's hits were ignored, so after three cut slots the new slot's first
hits were lost and the accept position never matched again. A cut now
marks a range of skipped tags: the accept position jumps over it, and the
progress follows one position per link cycle. A lane drops only the cut
slot's frame or skip and finishes a frame of the slot before. The upstream
cuts its frame at the sync, so the cut frame's K27.7 can come just ahead of
frame 0 inside the new slot's window. A start of frame before the first
hit has ended now restarts the frame.

A dropped event keeps no claim on the bin spaces: the new event takes its
context and bin space, and the sequence count steps only for events that
are kept (design review case 28). The sequencer ends the hit reads of a
dropped event with ``rx_read_stop`` and its routing window with
``route_stop``. Before, a sync 9 or 10 cycles in left reads running without
a window, and a sync 11 cycles in let the dropped event's first hits into
the bin space of the event before it.

Results
-------

=====================================  ==========================  ==========================
Check                                  `e1e532b`                   this branch
=====================================  ==========================  ==========================
``make tb-ci``, 25 earlier cases       pass                        pass
``make tb-ci``, 5 sync cases           fail (router assertion)     pass
``make core-units``                    pass                        pass, with a burst in
                                                                   ``tb_sequencer``
``make top-unit``                      pass                        pass, with bursts and a
                                                                   reset 1 ps before an edge
``make link-test``                     pass                        pass
=====================================  ==========================  ==========================

A sweep outside CI, with the sync case of variant A replayed on a
testbench copy that moves the resync to each cycle 0 to 23 of a slot and
shifts the lanes by whole symbols, gave every event of the new timing
correct for single syncs and for bursts of two to four syncs. A burst of
five gave the first event of the new timing lanes flagged missing in four
of seven runs, because the progress steps through 40 skipped positions one
per link cycle, and the core's first hit reads come before it is through.

Register echo
-------------

The register bridge's echo tag, which a domain reset does not clear, was
loaded under ``access && done``, and the reset clears ``access``
asynchronously. The load is now registered first, so the echo changes only
on a clock edge, and an acknowledge leaves one cycle of the block's clock
later. ``make regs-test`` passes and logs acknowledges from the core and rx
blocks 6 to 9 control cycles after the access start (5 to 9 before).
``make regs-spec`` passes, with 8,697 and 8,695 checks against 8,716 and
8,714 with the earlier echo, because its check of a clear in the cycle a
counter counts takes 19 cases fewer. The slot timer's tag had the same
fault and now takes the machine reset through a register of its own.

Not checked
-----------

A sync whose new slot 0 moves the output symbol grid (12 bits a machine
cycle against 10 a symbol) still cuts the frame being sent when the first
frame of the new timing is placed. In the sweep above this cut the frame of
the last event before the cut slot for syncs 1 to 4 cycles in. Bursts of
five or more syncs are not handled, and one of fifteen or more would reuse
the tag of an event in flight. The out-of-context timing of the receive
bank, the transmitters, the router and the sequencer, the crossing check
(the transmitter now samples the slot marker on the core clock) and the
netlist runs were not repeated.

Bursts of five or more syncs
----------------------------

With the tag of four bits, a burst of ``b`` syncs on consecutive machine
edges failed in two ways. The receive banks stepped each lane's published
progress through the cut slots one position per link cycle, eight per slot,
so from ``b = 5`` the new slot's first hits were not yet published when the
core read them and event 0 went out with its lanes flagged missing. And from
``b = 15`` the new slot's tag equalled that of a slot still in flight, which
the transmitters' event store, their record writer and the receive banks'
positions index by. The new top-level cases ``top_A_sync_long`` and
``top_B_sync_long`` (bursts of 5, 6, 7, 12, 15 and 16 syncs, the last on
the upstream's symbol grid, each followed by at least 12 checked events)
show both on ``a6584ce``, in A:

::

    event 94: word 0000010000 flags 00001f, expected 0000050000 000000
    event 106: word 0000000000 flags ffffff, expected 0020c80000 000000
    event 148: word 0008000000 flags 000000, expected 0185cb000c 000000
    event 151: word 000402000d flags 000000, expected 0001080000 000000

The tag now counts slots modulo 128. 128 slot starts take at least 128
machine cycles, longer than a slot stays in flight, so no burst makes two
slots in flight share a tag. The receive banks publish one position per lane
with the full tag and pass a cut slot in two link cycles, and the
transmitters keep each frame's event with its schedule entry, keep the
slots that ran a whole slot long in a queue, and pass a cut slot in one core
cycle (run record "Link out-of-context timing", sections "Receive bank under
bursts of syncs" and "Transmitter under bursts of syncs").

=====================================  ==========================  ================================
Check                                  ``a6584ce``                 ``c76db17``
=====================================  ==========================  ================================
``top_A_sync_long``                    9 events wrong              95 events exact
``top_B_sync_long``                    9 events wrong              95 events exact
``make link-sync`` (1 to 130 syncs)    event 0 missing after 5+    152 slots exact
``make link-tx-burst`` (1 to 130)      19 frames without record    pass
``make core-units`` (bursts to 130)    not in the bench            pass
``make top-unit`` (140 edges)          not in the bench            pass
``make test``                          33 passed                   35 passed at ``428c0df``
=====================================  ==========================  ================================

The link-bench columns of ``a6584ce`` were run on ``1478486``, which has the
same receive bank and transmitter logic with the wider tag ports. ``make
test`` ran at ``428c0df``, whose RTL and tests are those of ``c76db17``, on the
working machine with ``JOBS=6``, not on a
clean checkout. The top-level testbench holds at most 64 syncs in a case, so
its bursts stop at 16 syncs and do not cover every length from 5 to 16; the
link benches cover 1 to 130.

The spy was read, not changed. Its accept front end counts every slot start,
cut slots too, so an accept whose delay spans a burst can name a cut slot or
a pre-buffer slot that holds an older record with the same low four tag
bits. That record's trailer matches its own header, so no copy mismatch is
counted. A kept record 16 tags later can also reuse a pre-buffer slot within
about three slots and overwrite a copy in progress, which usually but not
always shows as a copy mismatch.

Spy copies and transmit resets across bursts
--------------------------------------------

Two more cases of the burst cause were left after the tag mend, both listed
above as found by reading. The spy's pre-buffer slot was the low four bits of
the slot tag, and every cut slot steps the tag. With the accept delay at 4,
an accept on the edge of slot ``u`` and 12 syncs from machine cycle 1 to 5
of slot ``u``, the new slot 0 has the low tag bits of event ``u - 4`` and
its writer rewrites that record's rows about a microsecond into the copy.
The writer's own hit counts per event were kept by the low two tag bits and
alias the same way. In the transmitters a transmit reset emptied the frame
schedule, and the first three markers after it placed the frame of the slot
three tags back, which holds only for markers a slot apart. In a burst those
markers belong to cut slots a machine cycle apart, so frames went out for
cut slots at no slot's position, and the kept slots in flight never got an
entry.

The slot timer now sends a pre-buffer slot with every marker, the number of
slots that ran their full length, modulo 16, by the same 24-cycle rule by
which the core keeps an event. The sequencer and the transmit record carry it
to the writer, and the accept front end keeps a history of it for the last
16 slot starts, from which the copier takes the named event's pre-buffer slot
and refuses an accept of a cut slot. The frame schedule now runs on through a
transmit reset, and an armed flag holds the frames back until the first
marker after the reset. A schedule reset of its own, asserted while the
machine clock is lost or the link clock starts, clears the schedule, because
the due times are stale after the link clock stops.

========================================  =======================================  ==========================
Check                                     ``f649340``                              ``4234e64``
========================================  =======================================  ==========================
``top_A_spy_burst``                       words 112 to 128 of 140 differ, no       pass
                                          mismatch counted, cut-slot accept
                                          copied (0x2003 reads 0, 276 writes)
``top_B_spy_burst``                       10 words from 112 on differ, same        pass
``top_A_reset_tx_burst``                  frame with event 0 at bit 32214, no      pass
                                          frame for events 29 and 30 (the old
                                          timing's) at their positions
``top_B_reset_tx_burst``                  the same                                 pass
``make link-tx-reset`` (50 resets)        140 errors, port left out                pass
``make regs-spy-accept`` (32 scenarios)   602 of 742 checks fail, tag bits as      742 checks pass
                                          the slot
``make link-tx-burst``                    11 errors (four resets inside bursts)    pass
========================================  =======================================  ==========================

The ``4234e64`` column is the run of ``.ci/run`` on a clean checkout with
an empty HOME (37 targets passed, none failed, 17.8 minutes), in which
``tb-ci`` passed all 39 cases. The ``f649340`` column of the two unit benches was run on copies of the
benches built against that tree's ports (the new ports left out, the
pre-buffer slot taken from the tag bits), since the committed benches use
the new ports. The transmitter's equivalence bench against its earlier
implementation now keeps its syncs and reset ends away from the cases where
the startup rule differed, and finds no pin difference. After a schedule
reset the events in flight get no frame, where the startup rule sent three
flushed ones. An accept made inside a burst, or just after it, can still
name a full slot whose record is not finished, because the delay counts
slot starts, and that copy is torn as with a delay below 4.
