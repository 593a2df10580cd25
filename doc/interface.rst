Triplet seeder interface
========================

This document describes what the crate, the upstream link transmitters, the
fitter and the crate controller see of the board: pins, link protocols,
registers and the spy record. The internal algorithm is in the
"Triplet seeder specification". Figures marked *assumed* are not fixed by
the board and must be confirmed by the group that owns the other side.

Ports and pins
--------------

Every port and its pin, bank, pair and I/O standard is listed in the pin and
bank table in the "Pin and bank plan" document, which is checked against the
Trellis database for the LFE5U-85F in CABGA554 by the pin check of the
build. The summary by bank:

=====  ===========  =====  =====================================================
Bank   Side         VCCIO  Use
=====  ===========  =====  =====================================================
7      left upper   2.5 V  input lanes 0 to 11, machine clock on the PLL input
                           pair, sync and accept (all LVDS)
2      right upper  2.5 V  input lanes 12 to 23 (LVDS)
3      right lower  2.5 V  output lanes 0 to 7 (true LVDS), SRAM
6      left lower   2.5 V  SRAM, local oscillator
4      bottom       2.5 V  SRAM
0, 1   top          3.3 V  SPI, slot address, reset, LEDs
8      bottom       3.3 V  configuration only
=====  ===========  =====  =====================================================

============  ======  =============================================================
Port          Dir     Function
============  ======  =============================================================
mclk          in      40 MHz machine clock, LVDS
sync_in       in      LVDS, high for one machine cycle; the rising ``mclk`` edge
                      that samples it high starts slot 0
accept_in     in      LVDS, high for one machine cycle per accepted event
rx[23:0]      in      input lanes, 480 Mb/s LVDS
tx[7:0]       out     output lanes, 480 Mb/s LVDS
osc_clk       in      local oscillator, 25 MHz (*assumed*), LVCMOS25
reset_n       in      board reset, LVCMOS33, low active
slot_addr     in      board number 0 to 7 (the sector), LVCMOS33
spi_*         in/out  register port (sck, cs_n, mosi in, miso out), LVCMOS33
sram_*        out/io  1M x 36 synchronous pipelined SRAM, LVCMOS25 (*assumed*
                      2.5 V SRAM I/O); ``sram_adv_n`` is low with every command
                      (no bursts)
led[3:0]      out     0 both PLLs locked, 1 every input lane aligned, 2 an event
                      record within the last 105 ms, 3 machine PLL locked while a
                      link clock has not finished its start
============  ======  =============================================================

Input link protocol
-------------------

The upstream transmitters must follow the input frame format and timing of
the specification's "Link frames" section. The requirements on them are:

* Every lane runs at 480 Mb/s with 8b/10b, mesochronous with the machine
  clock (*assumed*: the transmitters are clocked from the same machine
  clock).
* Frame ``n`` starts at symbol ``ceil(28.8 * n)`` counted from the slot after
  sync, and the gaps are filled with K28.5.
* At the board's pins a lane may lag its nominal position by at most 2
  symbols, including cable skew and drift (*assumed* budget).
* An event's hits are spread over the lanes so that no lane carries more than
  8. An event with more than 192 hits is truncated by the transmitter, which
  drops hits of the overlap bands before hits of owned cells, and every
  lane's truncation flag is set (*assumed*: at a mean of 165 hits 7.3% of
  events are truncated).
* Bits 6:4 of every header carry the event number modulo 8, counted from 0 at
  sync.
* The eye at the board's receiver is open for at least 0.5 UI (1042 ps)
  (*assumed*). The receiver centres its sampling point in steps of 4 delay
  taps.

After reset or loss of alignment a lane needs idles or frames to realign. A
lane is back within 100 events of its data becoming good again, and the
other lanes are not affected meanwhile.

Output link protocol
--------------------

The output frames follow the specification's "Output frame" section. Output
frame ``n`` starts exactly 95 symbols after the nominal start of input frame
``n``, so the fitter sees the seeds of every event a fixed 1979.2 ns after
the end of its last hit symbol. The eight output lanes start their frames in
the same symbol. An event whose data was lost to a reset still gets its
frame, with zero seeds and the flushed flag. There are two exceptions. An
event whose slot is cut short by a sync or by the restart after a machine
reset is not sent, because its frame would overlap the next one, so the
fitter sees one frame fewer (specification, section "Event schedule and
fixed latency"). A transmit reset cuts the frame being sent, and no frame
goes out until the transmitters restart on the first slot marker after the
reset, so the one or two events whose frames fall in that time get none.
The other events in flight keep their frames and positions, also when the
reset ends inside a burst of syncs. A loss of the machine clock or a start
of the link clock clears the transmitters' schedule, and the events in
flight then get no frame. From a transmit reset until the transmitters restart, the output lanes are
held low, and the symbol being sent when the reset begins is cut off.

Sync and accept
---------------

``sync_in`` and ``accept_in`` are sampled on the rising machine clock edge.
*Assumed* input timing at the pins: setup 3 ns and hold 1 ns against
``mclk``.

A sync sets the event number, slot phase and slot count to zero at the start
of the next machine cycle, which becomes the start of slot 0. Events already
in flight get the reload flag. A sync that arrives exactly at a slot start
that already had phase 0 and the expected event number changes nothing.

An accept in slot ``s`` names the event of slot ``s - accept_delay``, and an
accept sampled on the edge that starts a slot belongs to that slot. The delay
counts every slot start, so the slots of a burst of syncs count as well.
Accepts are queued, eight deep, and the spy copier takes them in order. An
accept is refused and counted when its event is more than 13 slots old at the
time its copy would start, when the queue is full, while the buffer is
frozen, or when the named slot was cut short by a sync or by the restart
after a machine reset, because that event has no record.

A copy takes up to 246 SRAM cycles (about 4.1 slots), so a copy that starts
in time ends by about 18.1 slots after its event. It stays ahead of the
writer of the event 16 full slots later, which rewrites the pre-buffer slot
row by row from core cycle 65 of its own slot. A freeze refuses new accepts and holds the queued ones,
and a copy already running is finished. A record whose trailer does not
carry the header's event number and the length computed from the header's
hit and seed counts is counted as a copy mismatch. The write pointer is the
number of the next record, and the wrap count rises when it passes from 4095
to 0. Both restart from zero with the SRAM domain.

Register port
-------------

The crate controller reaches the registers over SPI (mode 0, at most 10 MHz
*assumed*) on the control clock, which comes from the local oscillator, so
the port works without the machine clock. A transaction is framed by
``spi_cs_n`` low and has 72 bits, most significant bit first.

=========  ======  ============================================================
Bits       Dir     Content
=========  ======  ============================================================
71:64      in      command: 0x01 write, 0x02 read
63:48      in      register address
47:40      --      turnaround, 8 bit times for the access to complete
39:8       in/out  write data (in) or read data (out)
7:0        out     status: 0x04 done, 0x05 timed out, 0x02 domain without clock
                   or in reset, 0x03 no such register
=========  ======  ============================================================

An idle ``spi_miso`` gives 0x00, or 0xFF where the line is pulled up, and
neither is a status code, so a transfer that reads any other status has
failed. The port holds ``spi_miso`` low while it is in reset, which lasts
while ``reset_n`` is low and until the oscillator PLL has locked, so a
transfer before the port runs reads status 0x00 with data 0 and has no
effect. A transfer that is already running
when the port leaves its reset is ignored until ``spi_cs_n`` rises.

Every access to a register in another clock domain goes through a
request-acknowledge bridge with a tag that the acknowledge echoes. A late
acknowledge with a stale tag is discarded. An access to a domain whose clock
is absent, whose PLL is unlocked or which is in reset is refused at once with
status 0x02 and has no effect. An access that gets no acknowledge within 64
control cycles ends with status 0x05. A write that ends with 0x05 may or may
not have taken effect, and the register must be read back.

The port samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` on the control
clock through two-flop synchronisers, so ``spi_sck`` must stay high and low
for at least 40 ns each. ``spi_miso`` changes 40 to 60 ns (plus the output
delay) after a rising edge of ``spi_sck`` and holds until 40 ns after the
next one. A read starts its access once the address is in (bit 48) and must
have its data when the first data bit is driven, 8 bit times later. A write
starts once its data is in (bit 8) and runs while the status goes out. Every
status code fits in bits 2:0, bits 2 and 1 are known as soon as the access
starts, and done and timed out differ only in bit 0, so a write has until
bit 0 is driven, 7 bit times after its last data bit. An access still
without acknowledge at that point ends with 0x05, like a time-out. At 10 MHz
this leaves a read 40 and a write 35 control cycles, less than the bridge's
64, so the 64-cycle time-out only decides at SPI clocks below about 6 MHz. A
remote access takes 6 to 9 control cycles, the longest to a counter of the
core or an rx block (run record "Syncs at any machine cycle", section
"Register echo").

A command other than 0x01 and 0x02 starts no access and returns 0x03, and so
does a write to a read-only register other than a counter, which has no
effect. The bridge serves one access at a time. A domain whose register
block still waits on an earlier access (only a read of 0x2011 can wait, for
the SRAM) takes the latest request once it is free, so a write that timed
out can still take effect later. A request that reaches its domain while
the domain is in reset is dropped. A domain counts as without clock when the
heartbeat of its register block has not changed for 12 control cycles.

Register map
~~~~~~~~~~~~

=========  ====  =======  ===============================================================
Address    Dom.  Access   Content
=========  ====  =======  ===============================================================
0x0000     ctl   RO       identifier, 0x5EED000A (variant A) or 0x5EED000B (variant B)
0x0001     ctl   RO       status: bit 0 machine PLL locked, 1 oscillator PLL locked,
                          2 machine domain clock running (PLL 1's
                          40 MHz output), 13:8 domain in reset (same order
                          as 0x0002)
0x0002     ctl   RW       soft reset requests, bit 0 machine, 1 core, 2 link RX left,
                          3 link RX right, 4 link TX, 5 SRAM; self-clearing
0x0003     ctl   RW       spy control: bit 0 freeze
0x0004     core  RW       input lane enable, 24 bits, default all ones
0x0005     core  RO       input lanes aligned, 24 bits
0x0006     core  RO       board number from the slot address pins
0x0010     core  RO       event records that the core hands to the transmitters
0x0011     core  RO       router drops
0x0012     core  RO       bin overflow hits
0x0013     core  RO       middle list overflow hits
0x0014     core  RO       pair overflow steps
0x0015     core  RO       candidate queue overflow
0x0016     core  RO       line work overflow
0x0017     core  RO       seed store overflow
0x0019     core  RO       seeds left out by the merger
0x001A     core  RO       truncated events
0x001B     core  RO       reloaded events
0x001C     core  RO       flushed events (frames sent with the flushed flag)
0x0100+4l  rx    RO       lane ``l``: CRC errors, code errors, event mismatches (with
                          bad hit counts) and missing frames at offsets 0 to 3, one
                          count per event from the lane status
0x0180+l   rx    RO       lane ``l``: realignments (losses of alignment)
0x0200+t   core  RO       tolerance ``t`` = 0 to 5: T_R, T_K or T_C, W2, T12, T23, T_L
                          (fixed at build time in this version)
0x1000     core  RW       drift table address: layer in bits 13:11, entry in 10:0
0x1001     core  RW       drift table data, 5 bits; a write stores to all four engines,
                          and a read returns the last value written (not the table entry)
0x2000     sram  RW       accept delay, 0 to 12 slots, default 4
0x2001     sram  RO       spy write pointer (record number); not a counter, a write
                          returns 0x03
0x2002     sram  RO       spy wrap count; not a counter, a write returns 0x03
0x2003     sram  RO       refused accepts, and accepts dropped by an SRAM reset
0x2004     sram  RO       copy mismatches (event number changed during a copy)
0x2010     sram  RW       SRAM read address (auto-incremented by reads of 0x2011)
0x2011     sram  RO       SRAM read data, 36 bits in two reads: bits 31:0, then 35:32
=========  ====  =======  ===============================================================

Counters are 32 bits and wrap. They are cleared by a write of any value to
their address. The core counters include an event's counts by core cycle
175 of its slot. The transmitters count a frame as flushed from their first
record after configuration on, so the flushed frames sent while the board
starts are not counted. An SRAM reset drops the copy in progress and the
accepts waiting in the queue, up to nine in all. Each of them is counted as
a refused accept, because its event gets no record, as for an accept that is
refused outright. The counts are added one per cycle after the reset, in the
cycles without another refusal.

The tolerances do not fit in one 32-bit word, so each has its own address,
0x0200 to 0x0205. A soft reset request starts a pulse of 8 control cycles
for each bit set, and a read of 0x0002 shows the pulses still running. A
request for a domain that is still in reset, from an earlier request or for
another reason, is dropped. An accept delay above 12 is stored as 12. A
write to 0x2010 sets the SRAM read address and makes the next read of 0x2011
return bits 31:0 of that word. A read of 0x2011 waits until the SRAM
controller holds the word, and every second read moves the address on by
one, wrapping at the end of the SRAM. A reset of a domain returns its
registers to their defaults, but its counters keep their values, and so do
the counts of an event that reached them just before the reset. Counters
start from zero at configuration.

Spy record
----------

A record is a sequence of 36-bit words in a 256-word slot of the SRAM.

========  =======================================================================
Word      Content
========  =======================================================================
0         bits 35:32 0xA, 31:16 event number, 15:8 number of hits, 7:2 seed
          count, 1 reload, 0 flushed
1         bits 23:0 input lane flags
2 to 4    hit count of every lane, 4 bits each, lane 0 in bits 3:0 of word 2,
          eight lanes per word
5 on      the hits present, in hit ID order, three hits in two words (the
          first hit in bits 35:12 of the first word)
then      the seeds, 48 bits each, three seeds in four words
last      bits 35:32 0xE, 31:16 event number, 15:0 record length in words
========  =======================================================================

Bits that the table does not name are zero. Record ``p`` occupies SRAM
words ``256p`` to ``256p + 255``, its word ``w`` at address ``256p + w``. A
record has at most 5 + 128 + 43 + 1 = 177 words.

The board keeps the records of the last 16 slots that ran their full length
in its pre-buffer and
finishes each one 113 ns (9 core cycles) into the fourth slot after its
event, so the accept delay (0x2000) must be at least 4 for a copy to find a
finished record. The hit count, the lane counts and the hits are those the
router received, and the seed count, reload bit and lane flags those the
seeding core hands to the transmitters for the event.
The flushed bit is zero in every record. A core reset that flushes an
event's frame also clears the record writer before that event's record is
finished, and a transmit reset flushes only the transmitters' copy, so the
record still holds what the core handed over.

Where requests meet
-------------------

========================================  ===================================================
Requests                                  Outcome
========================================  ===================================================
A counter is read while it counts         The bridge samples all 32 bits in one cycle of the
                                          counter's domain, so the value read existed at that
                                          cycle.
A counter is cleared in the cycle it      The clear wins and the increment is counted after it,
counts                                    so the counter reads 1.
Two soft reset requests for one domain    The second has no further effect while the first is
                                          in progress.
A lane enable write during an event       It takes effect in the core cycle before the hit
                                          reads of the next event begin. The event in progress
                                          uses the old value for its hits and its lane status.
A drift table write while hits are        The order is free. Hits written before the table
binned                                    write use the old entry, later ones the new. Tables
                                          should be written with the lanes disabled.
A spy record read while copies run        The copy wins. A record can be read torn, which its
                                          trailer's event number shows. Freeze stops copies.
An accept during freeze                   Refused and counted.
An accept delay below 4                   The copy reads a record that is still being written,
                                          mixed with the one of 16 full slots earlier. It is
                                          counted as a copy mismatch only when the trailer has
                                          changed.
An accept whose delay spans a burst of    The delay counts the cut slots of the burst. An accept
syncs                                     that names a cut slot is refused and counted, and one
                                          that names a full slot gets its whole record, also
                                          when the burst falls in the copy.
Two accepts for the same event            Both are queued and copied, into two records.
A sync in the middle of a slot            The new slot starts with the sync. Events in flight
                                          get the reload flag.
Two seeds share a hit                     The seed with the lower bucket wins, then the lower
                                          engine number, then the earlier one in the engine's
                                          own order. The other is dropped without a count,
                                          because this is the intended resolution.
A register access to a domain in reset    Refused at once with status 0x02.
A domain goes into reset while an access  The access times out with 0x05, and the request is
to it is on its way                       dropped, never carried out after the reset.
========================================  ===================================================

External interface budgets
--------------------------

SRAM at 100 MHz, 10 ns per cycle. The address, control, byte enable and data
outputs are registered in the I/O cells, and the SRAM clock leaves inverted
through an output DDR register on the same clock (ODDRX1F with ``D0 = 0`` and
``D1 = 1``). Every output and the forwarded clock are taken to have the same
output delay, so the SRAM sees its rising edge half a cycle after the outputs
change.

====================================================  ============  ==========
Item                                                  Value         Source
====================================================  ============  ==========
FPGA output clock to pad, registered I/O and forward  4.5 ns        *assumed*
Board trace, each direction                           1.0 ns        *assumed*
SRAM setup / hold                                     1.5 / 0.5 ns  *assumed*
SRAM clock to output                                  3.0 ns        *assumed*
SRAM output hold after its clock                      1.0 ns        *assumed*
FPGA input setup / hold, registered I/O               1.0 / 0.5 ns  *assumed*
====================================================  ============  ==========

Times below count from the internal edge that starts cycle ``n``, in which a
command leaves. The command reaches the SRAM at 5.5 ns, and the forwarded edge
that takes it leaves at 5.0 ns and arrives at 10.5 ns. The read word leaves
the SRAM 3.0 ns after the next edge (20.5 ns) and is captured at the end of
cycle ``n + 2`` (30 ns). Write data leaves in cycle ``n + 2`` for the SRAM's
edge at 30.5 ns and has the same two lines as the command.

============================  ============================================  =======
Check                         Arithmetic (ns)                               Slack
============================  ============================================  =======
Outputs at the SRAM, setup    (5.0 + 4.5 + 1.0) - (4.5 + 1.0) - 1.5         3.5 ns
Outputs at the SRAM, hold     (10.0 + 4.5 + 1.0) - (5.0 + 4.5 + 1.0) - 0.5  4.5 ns
Read data at the FPGA, setup  30.0 - (10.5 + 10.0 + 3.0 + 1.0) - 1.0        4.5 ns
Read data at the FPGA, hold   (10.5 + 20.0 + 1.0 + 1.0) - 30.0 - 0.5        2.0 ns
============================  ============================================  =======

``make sram-budget`` recomputes these lines from the forward's ``D0`` and
``D1`` and the controller's capture cycle (run record "SRAM interface timing
with a forwarded clock"). A difference between the output
delays of the pins and of the forwarded clock takes from the output lines,
and the half-cycle offset relies on the PLL's 50 % duty cycle.

The controller drives ``sram_oe_n`` low in cycles ``n + 1`` and ``n + 2`` of a
read. A read and a write never follow each other directly, so that the bus
turns around in an idle cycle. After a write in cycle ``n`` the FPGA releases
the bus at the SRAM at 35.5 ns, and the SRAM drives the word of a read in
cycle ``n + 2`` from its edge at 40.5 ns. After a read in cycle ``n`` the SRAM
releases the bus after its edge at 30.5 ns, and the data of a write in cycle
``n + 2`` reach it at 45.5 ns. The SRAM read window (0x2010, 0x2011) fetches
only in cycles that the copies leave free. The controller is not yet placed at
the pins, so these figures are not checked against a routed design.
