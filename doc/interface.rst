==============================
cht Channel Tracker Interface
==============================

1. Overview
===========

The tracker takes the modem's bins, decisions and guard chips at its west edge
and presents updated channel matrices and phasors to the equalizer at its east
edge. The register port, clocks, resets and scan ports are at the north edge,
and the south edge has no pins. Every west and east port is on ``clk`` and the
register port is on ``cfg_clk``. Data ports are registered at the edge, and
every port is sampled or launched on the rising edge of its clock.

The arithmetic that produces the matrices and phasors is specified in the cht
Channel Tracker Specification, sections 4 and 5.

2. Ports
========

The ports are listed in the following table.

============  ===  =====  ========  =====  ==============================================
Name          Dir  Width  Clock     Edge   Function
============  ===  =====  ========  =====  ==============================================
bin_valid     in   1      clk       West   bin beat valid
bin_index     in   9      clk       West   block parity [8], pair index [7:0]
bin_data      in   96     clk       West   bins 2p and 2p + 1 of both chains
dec_valid     in   1      clk       West   decision beat valid
dec_index     in   9      clk       West   block parity [8], pair index [7:0]
dec_data      in   96     clk       West   re-modulated decisions of bins 2p and 2p + 1,
                                           both streams
guard_valid   in   1      clk       West   guard beat valid
guard_data    in   80     clk       West   two guard chips of both chains
stall         in   1      clk       West   modem sequencer stall
mat_valid     out  1      clk       East   matrix beat valid
mat_index     out  9      clk       East   tracked bin index i, 0 to 511
mat_data      out  112    clk       East   updated H, four entries
phasor_valid  out  1      clk       East   phasor beat valid, once a decision block
phasor_data   out  96     clk       East   four phasors
reg_req       in   1      cfg_clk   North  register request
reg_we        in   1      cfg_clk   North  write when high, read when low
reg_addr      in   8      cfg_clk   North  register word address
reg_wdata     in   32     cfg_clk   North  write data
reg_ack       out  1      cfg_clk   North  acknowledge, one-cycle pulse
reg_rdata     out  32     cfg_clk   North  read data, valid with reg_ack
clk           in   1                North  core clock, 880 MHz
cfg_clk       in   1                North  register clock, 110 MHz, asynchronous to clk
rst_n         in   1      async     North  core reset, active low
cfg_rst_n     in   1      async     North  register reset, active low
scan_en       in   1      both      North  scan shift enable
scan_in       in   16     by chain  North  scan chain inputs
scan_out      out  16     by chain  North  scan chain outputs
============  ===  =====  ========  =====  ==============================================

The scan chains are stitched after the floorplan, by cell location, and each
chain is clocked by ``clk`` or by ``cfg_clk``, never both. In the RTL ``scan_out`` is driven low.
In the ``func`` mode ``scan_en`` is held low.

The port budgets at the slow corner are listed in the following table. Delays
are given against the clock at the macro's clock pin. Every port is assumed to
be driven by a BUFx4 cell (BUFx8 for the clocks) and to load 4 fF.

===============  ========  =================  =================
Ports            Clock     Input delay        Output delay
===============  ========  =================  =================
bin_*, guard_*   clk       450 ps
dec_*            clk       400 ps
stall            clk       620 ps
mat_*, phasor_*  clk                          500 ps
reg_*            cfg_clk   4 ns               4 ns
scan_*           by chain  40% of the period  40% of the period
===============  ========  =================  =================

3. Data Formats
===============

3.1 Indexes
-----------

``bin_index`` and ``dec_index`` carry the block parity q in bit 8 and the pair
index p in bits 7:0. A beat carries bins 2p and 2p + 1. ``mat_index`` carries
the bin index i (0 to 511) of the tracked bin and has no parity bit.

3.2 Bins and Decisions
----------------------

A 24-bit field holds one complex value, with I in bits [11:0] and Q in bits
[23:12], each Q1.11. The fields of ``bin_data`` and ``dec_data`` are laid out
as in the following table. ``bin_data`` carries receive chains and
``dec_data`` carries streams.

=======  ===================  ====================
Bits     bin_data             dec_data
=======  ===================  ====================
[23:0]   bin 2p, chain 0      bin 2p, stream 0
[47:24]  bin 2p, chain 1      bin 2p, stream 1
[71:48]  bin 2p + 1, chain 0  bin 2p + 1, stream 0
[95:72]  bin 2p + 1, chain 1  bin 2p + 1, stream 1
=======  ===================  ====================

3.3 Guard Chips
---------------

A 20-bit field holds one guard chip, with I in bits [9:0] and Q in bits
[19:10], each Q1.9. Beat m of a burst carries chips 2m and 2m + 1 of both
chains, laid out as in the following table.

=======  ====================
Bits     guard_data
=======  ====================
[19:0]   chip 2m, chain 0
[39:20]  chip 2m, chain 1
[59:40]  chip 2m + 1, chain 0
[79:60]  chip 2m + 1, chain 1
=======  ====================

3.4 Matrix
----------

A 28-bit field of ``mat_data`` holds one entry h[r][s] of the updated matrix,
from stream s to receive chain r, with I in bits [13:0] and Q in bits [27:14],
each Q2.12. The fields are laid out as in the following table.

========  ===========================
Bits      mat_data
========  ===========================
[27:0]    h00, chain 0 from stream 0
[55:28]   h01, chain 0 from stream 1
[83:56]   h10, chain 1 from stream 0
[111:84]  h11, chain 1 from stream 1
========  ===========================

3.5 Phasors
-----------

A 24-bit field of ``phasor_data`` holds the phasor phi[r][s] of chain r and
stream s, with I in bits [11:0] and Q in bits [23:12], each Q2.10, so 1.0 is
1024. The fields are laid out as in the following table.

=======  =========================
Bits     phasor_data
=======  =========================
[23:0]   phi00, chain 0, stream 0
[47:24]  phi01, chain 0, stream 1
[71:48]  phi10, chain 1, stream 0
[95:72]  phi11, chain 1, stream 1
=======  =========================

4. Beats and Stall
==================

4.1 Enabled Cycles
------------------

Cycle n lies between clock edges n and n + 1 of ``clk``. The stall register
holds the ``stall`` pin as sampled at edge n during cycle n, and cycle n is
enabled when the stall register is 0 during it. Every ``clk`` register except
the stall register and the synchronizers updates at edge n + 1 only if cycle n
is enabled. This includes the west port registers.

4.2 West Ports
--------------

The west port registers capture the pins at edge n + 1 when cycle n is enabled.
A beat driven on the pins for edge n + 1 is therefore taken only if ``stall``
was low at edge n, so the modem's sequencer raises ``stall`` one cycle ahead.
Pins at an edge whose previous cycle is stalled are ignored. A beat is taken
when its valid was high. The enabled cycle of a beat is the enabled cycle in
which it sits in the port register. The west streams have no back-pressure.

4.3 East Ports
--------------

``mat_valid`` and ``phasor_valid`` are their valid registers AND NOT the stall
register. An east beat is presented only in an enabled cycle, so exactly once,
and its data is stable from the cycle its register is loaded until it is
presented.

4.4 Example
-----------

The following table shows a stall of two cycles. The stall pin is high at edges
1 and 2, so cycles 1 and 2 are stalled. Beat A sits in the west port register
from cycle 1, and its enabled cycle is cycle 3. Beat Q is loaded into the east
port register at edge 1 and presented in cycle 3.

=  ===============  =======  ==================  =============  =============  =========
n  stall at edge n  Cycle n  Pins at edge n + 1  West register  East register  mat_valid
=  ===============  =======  ==================  =============  =============  =========
0  0                enabled  A, taken            earlier beat   P              1
1  1                stalled  ignored             A              Q              0
2  1                stalled  ignored             A              Q              0
3  0                enabled  B, taken            A              Q              1
4  0                enabled  C, taken            B              R              1
5  0                enabled  D, taken            C              S              1
=  ===============  =======  ==================  =============  =============  =========

4.5 Latency
-----------

The latency of a tracked bin is the number of enabled cycles from the enabled
cycle of its decision beat to the enabled cycle of its matrix beat, which is the
difference of their counts of enabled cycles. It is 22 enabled cycles
for every bin, and the limit is 32. Stalls do not change it.

5. Streams and Blocks
=====================

5.1 Bin Blocks
--------------

A bin block is 256 consecutive enabled beats with pair index 0 to 255, all with
the same parity bit. It starts on a taken bin beat with pair index 0.
Consecutive bin blocks start at least 288 enabled cycles apart and alternate
parity.

The block counter b counts bin blocks from the end of the initialization sweep,
the first being 0. The offset of block b is o = b mod S, and it is stored with
the bank of the block's parity.

5.2 Decision Blocks
-------------------

A decision block follows the same rules on the ``dec_*`` ports, except that
its start is bounded by the gap below, not by 288 cycles from the start
before. Each decision beat is taken 8 to 480 enabled cycles after the bin beat
of the same parity and pair index, so a decision block can trail its bins by
more than a block, and the parity bit pairs it with its bin bank. A refused
decision block is left out of the rule that parities alternate. Pair 0 of a
decision block is taken at least L enabled cycles after pair 255 of the
previous decision block, so that two updates are never closer than one slot.

Each bin bank has a flag. A core reset clears both flags, and the flag of bank
q is set when pair 255 of a bin block of parity q is taken after the core is
ready, so that a whole block has been written into the bank. The flag then stays
set until the next core reset. A decision
block of parity q reads the flag and the offset of bank q at its pair 0 beat. If
the flag is clear, the whole decision block is ignored, with no phasor beat, no
matrix beat and no state write. A decision block is enabled when its flag is
set and it is not refused.

A decision block that starts too early is refused. Its gap is the number of
enabled cycles from the pair 255 beat of the last enabled decision block to its
own pair 0 beat, so that a pair 0 beat in the enabled cycle right after pair 255
has a gap of 1. A pair 0 beat whose gap is less than L, or that comes while an
enabled decision block is still in progress (before its pair 255 beat, counted
as a gap of 0), is refused. From the release after 2.3, when the last enabled
block was cut short (below), the gap counts from the cut and the bound is the
cut gap of 23 enabled cycles instead of L: a pair 0 beat less than 23 enabled
cycles after a cut is refused as well. Pair 255 of an ignored or refused block does not
count, since such a block makes no update. A pair 0 beat that comes too early
is refused and counted whether or not its bank flag is set. A refused decision block is ignored
to its end like a block whose flag is clear: no phasor beat, no matrix beat, no
state write, no change of the pending angles and no configuration copy
(section 7), and it counts as started for the ownership of guard windows (cht
Channel Tracker Specification, section 5.6), as an ignored block does; a step
that waited for it is then applied one block late. A block in progress when a
refused pair 0 comes ends in that cycle (the cut), its later pairs are not
taken, and the gap of the next block counts from that cycle. The updates
already launched finish as usual, so no bin's state is corrupted, and every
later block is bit-exact with the model; the slots of the cut block that come
after the cut are not rotated or updated in that block.

**Cut gap.** The cut block's last update can have been launched in the
enabled cycle before the cut, and it writes the slot's H in its stage 22 and
P in its stage 24 (cht Channel Tracker Specification, section 6.1). The next
block takes its slots in the same order but from its own pair 0 beat and
offset, so it can reach that slot again in its first tracked beat, g + 1
enabled cycles after that update for a gap g from the cut (in general
g + 1 + u + (o' >> 1), with u the cycles from that update to the cycle
before the cut and o' the next block's offset). Its update reads the slot in
its stage 1, so it needs g + 1 >= 24: the next block
is accepted only with a gap of 23 or more from the cut, and a pair 0 beat
with a smaller gap is refused, counted and flagged like every other refused
block (section 6.3). It ends nothing, since no enabled block is then in
progress, and the gap keeps counting from the cut. Releases 2.1 to 2.3 judge
the gap after a cut against L alone: a block that they accept at a gap of L
to 22 after a cut (4 to 22 at G = 64, 8 to 22 at G = 32) can read a slot's state before the cut block's write of it
lands, and its matrix beats then miss the model (design review, section 11,
G1). With those releases the modem starts a decision block 23 or more
enabled cycles after a cut (cht Channel Tracker Integration, section 11).

Each refused block is counted in the
register REFUSED (section 6.3; from release 2.3 refused blocks close together
are counted as one hand-over). A decision block with no enabled decision block
before it since the core reset has no gap to judge and is never refused.

Release 2.0 had no refusal: a decision block whose gap was less than L, which
the stream rules forbid, let an update overwrite the carried values of the one
before in the shared update schedule, and nothing showed it.

5.3 Tracked Bins and Matrix Beats
---------------------------------

In a block with offset o, pair p is tracked when p mod (S/2) = o >> 1. Its
tracked bin is i = 2p + (o & 1), and its slot, which is the address in the bin
buffer and the state banks, is k = p / (S/2) = i / S. For example, at G = 64
(S = 8) a block with o = 5 tracks pairs 2, 6, 10 to 254, bins 5, 13, 21 to 509,
in slots 0 to 63.

The tracked bin's received values are written into bin bank q at address k.
For each tracked decision beat of an enabled decision block, the core reads y
from bin bank q and the state at slot k, performs the update and writes the
state back, and presents one matrix beat with ``mat_index`` = i and
``mat_data`` the new H. The matrix beats of a block follow in pair order, L
enabled cycles apart, which is the throughput of one update every 256/G cycles.

5.4 Phasor Beats
----------------

Each enabled decision block presents one phasor beat, 2 enabled cycles
after the enabled cycle of its pair 0 beat. It carries the phasors that every
update of the block applies. An ignored decision block presents none.

5.5 Guard Bursts
----------------

A guard burst is 32 consecutive enabled beats with ``guard_valid`` high, and the
enabled cycle before its first beat has ``guard_valid`` low. A window starts
only on such a first beat, so a burst joined late, with ``guard_valid`` already
high when the core became ready, is dropped. Consecutive windows start at least
256 enabled cycles apart. A window uses the TAU value active at its first beat.

Each window belongs to the first bin block whose pair 0 beat comes after the
window's last beat, and it carries the guard interval that precedes that
block's data. The modem must send the window of bin block b so that its last
beat comes in or after the cycle of the pair 0 beat of bin block b - 1 and at
least 198 enabled cycles before the pair 0 beat of bin block b. The phase step of that window is
then committed before decision block b can start, at any decision delay of
section 5.2, and decision block b applies it when bin block b - 1 has had its
decision block; after a bin block without one, the next decision block can
apply the step of its own window one block late, as after a refused block,
and the balance of applied and pending angles holds. A decision block never
applies the step of a window owned by a later bin block (cht Channel Tracker
Specification, section 5.6).

At the minimum spacing of 288 cycles the last beat therefore falls in the
first 90 enabled cycles after the pair 0 beat of the block before. A window
that ends in the same cycle as a bin pair 0 beat belongs to the bin block
after that one. A window that ends later than the rule allows is still owned
by the next bin block, but its step can be applied one block late, and the
tracker's behaviour is then not specified beyond the balance of applied and
pending angles.

5.6 Stream Rules
----------------

The rules of sections 5.1, 5.2 and 5.5 are requirements on the modem. The
behaviour of the tracker outside them is not specified, except for the
decision blocks that section 5.2 refuses: a pair 0 beat while an enabled
block is in progress (which it cuts), one less than L enabled cycles after the
pair 255 beat of the last enabled block, and, from the release after 2.3, one
less than the cut gap of 23 enabled cycles after a cut. The testbench asserts every other rule, and checks
the outcome of each refused block against the model and the register REFUSED
(from release 2.3, against the model's hand-overs, section 6.3).
In release 2.0 it asserted the gap as well.

6. Register Port
================

6.1 Handshake
-------------

A request starts when ``reg_req`` rises, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` valid. The requester holds all four until ``reg_ack``.
``reg_ack`` is a pulse of one ``cfg_clk`` cycle: it is registered at the edge
at which ``reg_req`` is first sampled high and is high for the ``cfg_clk``
cycle that follows that edge, and ``reg_rdata`` is valid in that cycle.
``reg_rdata`` is 0 for a write. A write has taken effect when it is
acknowledged.

Requests are served one at a time. ``reg_req`` must be low for at least one
cycle between requests, and a ``reg_req`` still high after its acknowledge is
not a new request. No request is acknowledged while the configuration reset is
active.

6.2 Register Map
----------------

``reg_addr`` is a word address and the data is 32 bits. The registers are listed
in the following table. Bits not listed read 0, and writes to them are ignored.

=====  ==========  ======  ==========  ==============================================
Addr   Name        Access  Reset       Fields
=====  ==========  ======  ==========  ==============================================
0x00   ID          RO      0x43485403  constant; [7:0] the revision of the
                                       register map (below)
0x01   LAMBDA      RW      0x0000FAE1  [15:0] lambda, Q0.16, 0.98 at reset
0x02   LAMBDA_INV  RW      0x00010539  [16:0] 1/lambda, Q1.16, 66873 at reset
0x03   TAU         RW      0x00000000  [5:0] tracked timing
0x04   COMMIT      WO, RO  0x00000000  a write commits, [0] reads commit pending
0x05   STATUS      RO      0x00000000  [0] core ready, [1] commit pending, [31:16]
                                       enabled decision blocks since core reset
0x06   ACTIVE      RO      0x00000000  [15:0] active lambda, [21:16] active tau
0x07   REFUSED     RO, WC  0x00000000  [0] a decision block was refused, sticky,
                                       [15:8] hand-overs of refused decision
                                       blocks (section 6.3), saturating
                                       at 255; a write with any data clears both
other              RO      0x00000000  reads 0, writes ignored
=====  ==========  ======  ==========  ==============================================

LAMBDA must lie in the supported range of 58982 to 65471. Software writes
LAMBDA as round(2^16 lambda), so lambda 0.9 to 0.999 give 58982 to 65470 (65471
stands for lambda 0.99901), and LAMBDA_INV as round(2^16 / lambda). TAU is the tracked
timing in chips (cht Channel Tracker Specification, section 5.2).

ID's bits 31:8 read 0x434854 ("CHT") and its bits 7:0 the revision of the
register map, by release as in the following table. REFUSED is new in release
2.1; in release 2.0 address 0x07 reads 0, as every unlisted address does, so a
read of it is harmless on every release. Releases 2.1 and 2.2 have REFUSED but
still read revision 0x01, so by ID software cannot tell them from release 2.0;
revision 0x02 is not used, so that no release reads a revision that its map
does not have. Software takes revision 0x03 or above as the map of release 2.3,
with REFUSED counting hand-overs (section 6.3); at revision 0x01 REFUSED may or
may not exist, and a read of 0 there proves nothing.

=======  ===========  ===========================================================
Release  ID           REFUSED (0x07)
=======  ===========  ===========================================================
2.0      0x43485401   reads 0 (no register)
2.1      0x43485401   counts refused blocks; two less than two ``cfg_clk``
                      periods apart can go unseen (section 6.4)
2.2      0x43485401   as 2.1
2.3      0x43485403   counts hand-overs; every refused block sets the flag but
                      where a reset intervenes (section 6.3)
=======  ===========  ===========================================================

Main after release 2.3 is no release and still reads 0x43485403: it counts
hand-overs as release 2.3 does, and it also refuses and counts a pair 0 beat
within the cut gap after a cut (section 5.2) and drops the first snapshot
after a configuration reset (below), which software cannot tell from ID.
Release 3.0 is to read 0x43485404 (Plan of the 1,000 MHz Speed Grade, section
10).

STATUS[31:16] and ACTIVE are a snapshot of the core's block count and
active configuration. The snapshot crosses to ``cfg_clk`` as a whole,
qualified by a synchronized toggle, so a read returns fields of one snapshot.
STATUS[31:16] counts the enabled decision blocks since the core reset, modulo
2^16. The core takes snapshots one after another: it holds each until the
register side's echo of it has crossed back and takes the next in the first
enabled cycle after that, so one is taken after each decision block start,
each configuration copy and the end of the initialization sweep.

**Snapshot crossing.** The core loads its snapshot registers and flips a
toggle at the same edge. The toggle crosses to ``cfg_clk`` through a two-flop
synchronizer; in the cycle in which its output differs from an echo register,
the register side loads STATUS[31:16] and ACTIVE from the snapshot registers
and sets the echo to it, at the next edge. The echo crosses back through a
two-flop ``clk`` synchronizer, and in the first enabled cycle in which the
core sees the echo equal to its toggle it takes the next snapshot, at the edge
that ends that cycle. The commit's acknowledge is raised at the edge of the
copy and crosses through a two-flop synchronizer; COMMIT[0] reads 0 from the
edge after the register side sees it. Each synchronizer's first flop resolves
at the first edge after its input changes, or at the second.

**Snapshot bound.** A snapshot taken at the copy's own edge holds the values
before the copy; every later one holds the new values. Counting each
synchronizer as resolving one edge late, that old snapshot is loaded at the
latest by the 4th ``cfg_clk`` edge after the copy, the next snapshot is taken
at most four ``clk`` cycles later and loaded by the 8th edge. So a read
returns a snapshot taken after the copy when its request is first sampled
high at the 9th ``cfg_clk`` edge after the core's edge of the copy or later.
The same bound holds for STATUS[31:16] from the edge at which the block count
is incremented, which ends the enabled cycle after a decision block's pair 0
beat.
COMMIT[0] reads 0 at the earliest at the 4th edge after the copy, so software
that has read COMMIT[0] as 0 after its commit may read ACTIVE with a request
first sampled 6 or more edges after the edge that first sampled that COMMIT
read (5 would do under the structure above; one more edge is margin). From
the release after 2.3, the register side drops the first snapshot that
reaches it after a configuration reset, since it may have been taken before
the reset or before a copy that came just before it; STATUS[31:16] and ACTIVE
read 0 until the next one arrives. That first arrival is loaded at the latest
by the 3rd edge after the first edge at which the register port is out of
reset (section 8.4), and the next by the 7th, so a read whose request is
first sampled high at the 8th such edge or later returns a snapshot taken
after the reset. Both bounds hold with no core reset and no configuration
reset between the copy or reset and the read (after a configuration reset
only the bound from that reset applies, and COMMIT[0] reads 0 whether or not
a commit pending at the reset was copied), for a ``cfg_clk`` period of 4 to
16 ``clk`` periods (the four ``clk`` cycles of the echo and the next snapshot
must end before the next ``cfg_clk`` edge; the bench runs 5.7 to 16); each
stalled ``clk`` cycle while the core owes a snapshot delays the next one by
one ``clk`` cycle. Releases 2.0 to 2.3 show the first snapshot after a
configuration reset, so that there a read after the reset can return a
configuration older than the last copy until the next snapshot arrives, one
handshake later (design review, section 11, T1); from the 8th edge on they
meet the bound too.

**After a core reset.** While a core reset acts, it holds the core's toggle
at 0, clears the core's echo synchronizer and reloads the snapshot registers
at every ``clk`` edge, so that from the ``clk`` cycle after its last edge they
hold values after the reset; the register side's echo and synchronizer go on.
The handshake then goes on as after any snapshot, since in every state either
the core takes a snapshot in its next enabled cycle or the register side
loads one. Counting each synchronizer as resolving one edge late, the core's
echo synchronizer shows the register side's echo from the 3rd ``clk`` edge
after the reset's last edge, and the core flips its toggle at most twice in
its first four enabled cycles after that edge, or within four enabled cycles
of a load that the register side makes in the ``clk`` cycle after it, until
the toggle differs from the echo. So the register side makes a load later
than that ``clk`` cycle by the 4th ``cfg_clk`` edge after the core's 5th
enabled cycle after the reset's last edge, and that load and every later one
hold values after the reset. The core becomes ready 129 enabled cycles after
the first ``clk`` edge at which ``rst_n`` is sampled high (section 8.1), more
than 120 ``clk`` cycles after that 5th enabled cycle, which is more than four
``cfg_clk`` periods of up to 16 ``clk`` periods. So a read whose request is
first sampled high at the 9th ``cfg_clk`` edge after the core becomes ready,
or later, returns a snapshot taken after the reset; each stalled ``clk`` cycle
after that point adds one ``clk`` cycle, as for a copy, and the bound has
margin, since that snapshot has been loaded before the core is ready. An
earlier read can return the snapshot from before the reset, or one loaded
while the reset reloaded the snapshot registers, whose fields and bits can mix
values from before and after it.

6.3 Refused Decision Blocks
---------------------------

This section gives release 2.3's rule; releases 2.1 and 2.2 follow the rule of
section 6.4. The core hands refused decision blocks over to the register side
by flips of a toggle register, each flip taking one or more refused blocks.
Bit 0 of REFUSED is set by the first flip counted after a configuration reset
or a clear, and stays set until the next clear; bits 15:8 count the flips
counted since then, up to 255, where they stay. Refused blocks 32 or more
enabled cycles apart are counted one flip each; closer ones share a flip.

**Hand-over in the core.** Three registers of the core hand the refused
blocks over: a request bit, a hold count of 5 bits and the toggle. At the edge
that ends an enabled cycle:

- a refused pair 0 beat in the cycle sets the request;
- if the request was set at the start of the cycle and the hold count is 0,
  the toggle flips, the hold count loads 31 and the request clears, unless
  the cycle holds a refused pair 0 beat, which sets it again;
- otherwise the request keeps its value, and the hold count counts down by one
  if it is above 0.

A stalled cycle changes none of the three, as it changes no other register of
the core. So flips are at least 32 enabled cycles apart, a flip takes every
refused block from the cycle of the flip before up to the cycle before its
own, and a refused block is taken by a flip 1 to 32 enabled cycles after its
own cycle: one cycle after it if the hold count is 0, at most 32 if it comes
in the cycle of a flip.

**Numbers.** Let refused pair 0 beats come with the hold count at 0 and the
request clear (no refused block since the last flip, and no flip in the 31
enabled cycles before the first):

- the first flips the toggle one enabled cycle after its own, at the edge that
  ends the next enabled cycle;
- a refused block 32 or more enabled cycles after the one before flips it one
  cycle after its own too, so refused blocks each 32 or more enabled cycles
  after the one before are each counted, one flip each;
- a refused block that comes between a flip's cycle and the cycle 31 after it
  is taken by the flip 32 enabled cycles after that one, together with every
  other refused block in those cycles. A burst of two or more refused blocks
  all within 32 enabled cycles of the first adds exactly two flips; in general
  every flip adds one.

In general the flips come at f(0), the cycle after the first refused block's,
and then at f(k+1) = f(k) + 32 if a refused block came in the cycles f(k) to
f(k) + 31, else in the cycle after the next refused block. Without stalls
enabled cycles are ``clk`` cycles. The following table gives the count that a
burst of n refused blocks adds, d ``clk`` cycles apart, with no stall and no
reset or clear in the burst or in the crossing of its last flip.

=======================  =============  ==========================================
Spacing d (clk cycles)   n = 2 to 5     Flips (enabled cycles after the first
                                        refused block)
=======================  =============  ==========================================
1 or 2                   2              1 and 33
16                       2, 2, 3, 3     1, 33 (taking the blocks at 16 and 32), 65
31                       n              1, 33, 65, 97, 129: flip k comes k + 1
                                        cycles after block k (k from 0)
32                       n              1, 33, 65, 97, 129: each one cycle after
                                        its block
63, 64 or more           n              one cycle after each refused block
=======================  =============  ==========================================

The stream rules of section 5.2 limit which bursts can come. A pair 0 beat is
refused only while an enabled block is in progress (which it cuts), less
than L enabled cycles after the pair 255 beat of the last enabled block, or
less than the cut gap of 23 enabled cycles after a cut. So refused blocks
d apart after a pair 255 beat come at most 1 + floor((L - 2) / d) in a row
(at G = 64, with L = 4: three at d = 1 and two at d = 2, at gaps 1 and 3); a cut and the refused
blocks in its cut gap come at most 1 + floor(22 / d) in a row (23 at d = 1,
12 at d = 2; releases 2.1 to 2.3, with L after a cut too: 1 + floor((L - 1)
/ d), four at d = 1); and longer bursts each need an enabled block started
between their refusals, which the next refusal cuts. Every such
burst is counted by the rule above: flips at least 32 enabled cycles apart,
each taking all refused blocks since the flip before. The table's rows hold for the refusals
that the stream makes.

**Crossing.** The toggle crosses to ``cfg_clk`` through a two-flop
synchronizer and one more register. The synchronizer's two flops and a third
register take the change at the third or fourth ``cfg_clk`` edge after the
core's edge, by whether the first flop resolves at once; a fourth register
follows the third, and in each cycle in which the two differ the flag and the
count take the change, at the next edge, the fourth or fifth. So a refused
block is in REFUSED by the fifth ``cfg_clk`` edge after its flip, which comes
at most 31 enabled cycles after the block (under a stall, later in time). The
register side sees two flips apart if they are more than two ``cfg_clk``
periods apart: 32 ``clk`` cycles are four ``cfg_clk`` periods at the nominal
clocks (36.4 ns against 9.09 ns), and the rule holds for any ``cfg_clk``
period shorter than 16 ``clk`` periods (18.2 ns; a ``cfg_clk`` above 55 MHz at
a ``clk`` of 880 MHz). A read returns the registers as they were before the
cycle in which the request is accepted, that is the ``cfg_clk`` cycle that ends
at the edge at which ``reg_req`` is first sampled high (section 6.1); a write to
REFUSED takes effect at that edge.

**What sets the flag.** Every refused block sets the flag by its flip, however
close it follows another, unless one of the resets below intervenes: a core
reset before its flip or less than three ``cfg_clk`` cycles after it, or a
configuration reset whose settle cycles its flip reaches. The flag and the
count take the flips that reach the register side after a clear or after the
settle cycles of a configuration reset, so a block refused before a clear can
be counted after it, when its flip comes after the clear.

**Core reset.** A core reset clears the toggle (to 0), the request and the
hold count, and does not clear REFUSED; a flip due at the edge at which the
core reset acts does not come. A request pending at the reset is
dropped: the refused blocks that it holds are not counted and set no flag. The
core's reset notice is a register that a core reset sets and that falls in the
64th enabled cycle of the initialization sweep, so it stays high for at least
66 ``clk`` cycles after ``rst_n`` rises, 7 ``cfg_clk`` cycles at the nominal
clocks, however short the reset; it crosses to ``cfg_clk`` through a two-flop
synchronizer, and the register side also uses it for the automatic recommit
(section 7). While the register side sees the notice, it follows the toggle
without counting, and the toggle takes one ``cfg_clk`` cycle more to cross than
the notice, which lasts past the toggle's crossing, so a core reset is never
counted as a refused block. A flip less than three ``cfg_clk`` cycles before
the core reset begins may reach the register side while it sees the notice,
and is then not counted; a flip three or more cycles before is counted, by the
fifth ``cfg_clk`` edge after the flip, which can fall after the reset ends, so
a read in the first cycle after a core reset returns REFUSED as it was before
or after that count. No refused block comes in the notice: a pair 0 beat is
judged only once the core is ready and an enabled block has started. The first
refused block after a core reset flips the toggle one enabled cycle after its
own.

**Configuration reset.** A configuration reset clears the flag and the count
and leaves the core's registers as they are. For the first four ``cfg_clk``
cycles after its synchronized release the register side follows the toggle
without counting, so a toggle left at 1 by earlier flips is not counted again;
a flip that has not been counted when the configuration reset begins, or that
reaches the register side in those four cycles, is not counted, whether its
blocks were refused before the reset or shortly after its release. Flips after
that are counted, so the rest of a burst is counted by its later flips. A read
in the first accepted cycle after a configuration reset reads REFUSED 0.

**Clear.** A write to REFUSED that is accepted in the same ``cfg_clk`` cycle in
which a flip is counted clears first, and the flip is then counted: the flag
reads 1 and the count 1 after it. A clear accepted one cycle earlier is
followed by the count (1 and 1 again), one accepted a cycle later clears it
(0 and 0).

6.4 Releases 2.1 and 2.2
------------------------

In releases 2.1 and 2.2 the core flips the toggle at the edge that ends the
enabled cycle of each refused pair 0 beat, with no request or hold count;
bits 15:8 count the flips, one for each refused block. The crossing, resets
and clears are as in section 6.3. Two refused pair 0 beats less than two
``cfg_clk`` periods apart (16 ``clk`` cycles at the nominal clocks) can flip the
toggle twice before the register side samples it, and are then not counted,
nor is the flag set by them (design review, section 8, finding R6); release
2.3 removes this. Release 2.1's text gave 64 ``clk`` cycles as the bound, which
holds for any ``cfg_clk`` period up to 32 ``clk`` periods.

7. Configuration Commit
=======================

A write to COMMIT, with any data, commits the values of LAMBDA, LAMBDA_INV
and TAU. If no commit is pending (COMMIT[0] reads 0), the write loads the hold
register with their values at that write and sends a request to the core: at
once, or, while the register side still sees the acknowledge of the last
request or the core's reset notice, as soon as it sees neither. Register
writes after the COMMIT do not change what it commits. A write to COMMIT
while one is pending is queued (section 9). COMMIT[0] and STATUS[1] read 1
from the write until the core's acknowledge of its request has crossed back.

The request is raised at the edge that first samples the COMMIT write, or at
which the register side sends a commit that waited, a queued commit or the
recommit, and crosses through a two-flop synchronizer, so the core sees it
from the second ``clk`` edge after (the third if the first flop resolves
late). The register side sends no request while it sees the acknowledge of
the last one high, and after a configuration reset it takes the acknowledge
as high until it has crossed low, so an acknowledge from before the reset,
which a stall can hold, is never taken for the answer to a new request. The
hold register changes only while no request is up, so the core never copies
it while it changes.

The core copies the hold register into its active configuration at the first
enabled cycle in which it sees the request and one of the following holds:

a. the core is in its initialization sweep,
b. an enabled decision block started in the enabled cycle before, that is,
   its pair 0 beat was in that cycle, and that block uses the new values,
c. no decision block and no guard window is in progress.

An enabled decision block is in progress from the enabled cycle after its
pair 0 beat up to and including the cycle of its pair 255 beat, or of the
refused pair 0 beat that cuts it (section 5.2), and an ignored or refused one
never is; a guard window from the enabled cycle after its first beat up to and
including the cycle of its phase commit (cht Channel Tracker Specification,
section 5.6). A refused block's pair 0 beat is no start under rule b. So in
the cycle of a pair 0 beat the block is not yet in progress, and rule c can
copy there. After the copy the core acknowledges, and ACTIVE returns the new
values within the snapshot bound (section 6.2).

A guard window uses the TAU active at its first beat, and an update uses the
LAMBDA and LAMBDA_INV active at the start of its decision block.

When the register side sees the core leave a reset, it commits the hold
register again by itself if a commit was made since the last configuration
reset; COMMIT[0] and STATUS[1] read 1 while that recommit is pending. While
it sees the core in reset, it withdraws a request that is up and then
recommits in the same way; a commit whose request has not gone out waits
and is sent, with the values of its write, once the register side sees the
core leave the reset. A request still raised when the core leaves its reset
can be copied in the sweep before the register side sees the notice; the
recommit then sends the same values again.

8. Resets
=========

8.1 Core Reset Alone
--------------------

A reset of the ``clk`` domain alone, by ``rst_n``, has the following effects:

- The stall register is cleared and every clock-gate enable is forced on, so the
  reset acts even while ``stall`` is high.
- The control state, the bank flags, the phase references and the pending
  angles are cleared, and the active configuration returns to the reset values
  of LAMBDA, LAMBDA_INV and TAU (section 6.2).
- After the synchronized release the core writes H = 0 and P = delta I into all
  128 slots, one slot per enabled cycle, so a stall lengthens the sweep.
- The core then becomes ready, 129 enabled cycles after the first ``clk``
  edge at which ``rst_n`` is sampled high. It takes bins from the next pair
  index 0, so the first bin block has b = 0 and offset 0, guard chips from the
  next burst start, and decisions from the next decision pair 0.
- Decision blocks whose bins came before the reset find their bank flag clear
  and are ignored. With decisions trailing their bins by less than one block,
  the first decision block of each parity after the reset is ignored as well,
  because its bank is not yet full when its pair 0 arrives.
- The register port keeps working. STATUS[0] reads 0 until the sweep is done
  and no automatic recommit is pending (section 7), and STATUS[31:16] restarts
  from 0. Until a snapshot taken after the reset has arrived, STATUS[31:16]
  and ACTIVE can still show the snapshot from before the reset; the reset
  reloads the snapshot registers while it acts, so a snapshot that the
  register side takes in those cycles can mix fields, and bits, from before
  and after the reset. A read whose request is first sampled high at the 9th
  ``cfg_clk`` edge after the core becomes ready, or later, returns a snapshot
  taken after the reset; each stalled ``clk`` cycle after that point adds one
  ``clk`` cycle (section 6.2, after a core reset). Where an automatic
  recommit follows (section 7), the snapshot bound of section 6.2 holds from
  its copy.
- REFUSED keeps its flag and count, and the reset is not counted as a refused
  block (section 6.3). The gap of the first decision block after the reset is
  not judged.

8.2 Configuration Reset Alone
-----------------------------

A reset of the ``cfg_clk`` domain alone, by ``cfg_rst_n``, has the following
effects:

- LAMBDA, LAMBDA_INV, TAU, COMMIT, REFUSED and the status copies return to
  their reset values, and ``reg_ack`` is held low (section 8.3).
- The core keeps its active configuration and its traffic, and the hold
  register keeps its contents.
- A commit pending at the reset takes effect whole or not at all, because the
  core copies the hold register, which has no reset.
- STATUS[31:16] and ACTIVE read 0 until the second snapshot to arrive after
  the reset, the first being dropped (section 6.2, snapshot bound), and
  STATUS[0] reads 0 until the core's ready state has crossed again.
- No automatic recommit follows a later core reset until a new commit is made.

8.3 Ports in Reset
------------------

No port accepts a transfer while the logic behind it is in reset. From the fall
of ``rst_n`` until the core is ready, no west beat is taken, and from the first
``clk`` edge after the fall ``mat_valid`` and ``phasor_valid`` stay low; a
matrix or phasor beat registered at the last ``clk`` edge before the fall still
shows until the first edge after it. From the first ``cfg_clk`` edge after the fall of
``cfg_rst_n`` until its synchronized release, no register request is
acknowledged; an acknowledge registered at the edge before the fall still
shows until that edge.

8.4 First Access After a Reset
------------------------------

A register request raised in the first ``cfg_clk`` cycle after ``cfg_rst_n``
rises is held by the requester and acknowledged in the cycle that follows the
first edge at which the port is out of reset and samples ``reg_req`` high.
The port is out of reset from the third ``cfg_clk`` edge at which
``cfg_rst_n`` is sampled high (the fourth if the synchronizer's first flop
resolves late). A register request in the first cycle after a core reset ends
is served as usual, and a read of STATUS then shows the core as not ready.
West beats offered in the first cycle after ``rst_n`` rises are not taken,
because the core is still in its synchronizer or its sweep.

9. Meeting Requests
===================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

=============  ========================  ====================================================
Resource       Requests                  Outcome
=============  ========================  ====================================================
State bank     update read and an        The read takes the port and the write waits one
               earlier update's held     cycle in the bank's holding register. A read never
               write                     needs the held write, because a slot's two updates
                                         come at least 24 enabled cycles apart (a block per
                                         slot, and the cut gap after a cut, section 5.2).
Bin bank       decision read and         The same rule applies. The minimum decision delay of
               tracked bin write         8 cycles keeps a read from meeting a held write to
                                         its own address, and the maximum of 480 keeps bin
                                         block b + 2 from overwriting block b before its
                                         decisions are read.
State banks    initialization sweep and  They never meet, because no decision beat is taken
               updates                   before the sweep ends.
Bank flag      bin block start and       They never meet under the stream rules, because a
               decision pair 0 of one    decision block starts at most 480 cycles after its
               parity                    bins and the next bin block of its parity starts at
                                         least 576 cycles after them.
Bank flag      bin pair 255 and          The decision pair 0 beat reads the flag as it was
               decision pair 0 in one    before the cycle, so after a core reset a decision
               cycle                     block that trails its bins by exactly 255 cycles
                                         is ignored.
Configuration  commit copy and block     Rules a to c of section 7 decide the cycle. A commit
               boundary                  seen in the cycle of a decision block's pair 0 beat
                                         or in the next enabled cycle is copied by the end of
                                         that next cycle, and that block uses the new values;
                                         a stall between the two delays the copy and its
                                         acknowledge to the end of the stall. A guard
                                         window or decision block already in progress keeps
                                         the values it started with. A window whose first
                                         beat falls in the cycle of a copy uses the TAU
                                         active before the copy.
Pending angle  phase commit and          In the same cycle the commit acts first and the
               decision block start      block takes the committed phasor. For a start
                                         between the phase snapshot and the commit, the
                                         commit installs the conversion made for the state
                                         that start leaves (cht Channel Tracker
                                         Specification, section 5.6).
Window owner   window's last beat and    The bin block started in that cycle counts as
               bin pair 0 in one cycle   started before the window, and the window belongs
                                         to the bin block after it.
Register       register write and        The write changes the register, and the hold
               pending commit            register keeps the committed copy, which the core
                                         copies, whether or not the commit's request has
                                         gone out. The new value takes effect only with a
                                         further commit.
Hold register  second COMMIT while one   The write is acknowledged and queued. The hold
               is pending                register keeps the first commit's values until
                                         that commit completes, then loads the registers
                                         as they are and launches the second commit.
                                         COMMIT[0] and STATUS[1] read 1 until both are
                                         done. A COMMIT while the automatic recommit waits
                                         to be sent is queued in the same way and is sent
                                         in its place.
Hold register  COMMIT and core reset     A commit whose request is up while the register
                                         side sees the core in reset is abandoned and made
                                         again by the automatic recommit when the core
                                         leaves reset; one whose request has not gone out
                                         waits and is sent then, with the values of its
                                         write.
Hold register  COMMIT and configuration  A commit pending at the reset takes effect whole
               reset                     or not at all. A COMMIT after the reset waits while
                                         the core still holds the acknowledge of a request
                                         from before it, as in a stall, and is then sent
                                         with the values of its write.
Register port  two requests              Requests are served one at a time, and reg_req must
                                         drop for at least one cycle between them.
REFUSED        clearing write and a      The write clears first and the change is counted
               counted refusal in one    after it, so the flag reads 1 and the count 1.
               ``cfg_clk`` cycle
REFUSED        read and a counted        The read returns the value before the cycle.
               refusal in one cycle
Configuration  commit copy and a         A refused block is no start under rule b; the copy
               refused pair 0 beat       waits for rule b or c as if no block had come. A
                                         block that the refusal cuts is no longer in
                                         progress from the cycle after the cut, so rule c
                                         can hold from that cycle.
Snapshot       snapshot crossing and     The read returns all fields of the snapshot before
               register read             or of the one after. The order is free.
East ports     matrix beat and phasor    They are separate ports and may be presented in the
               beat                      same cycle. The order is free.
=============  ========================  ====================================================

10. Pin Order
=============

The pins lie on three edges of the 144.504 x 144.450 um outline of release
2.0, and the south edge, along which the SRAMs lie, has none. Each pin is a rectangle 0.084 um
deep and 0.024 um wide on its layer, at the die edge and centred on a routing
track: the M4 tracks lie at y = 0.012 + 0.048 k um and the M5 tracks at x =
0.012 + 0.048 k um from the die's south-west corner, as the kit's track
definition lays them out (not on the technology LEF's own offsets). The
floorplan check holds every pin to the tracks written into the layout. The layer, pitch and order of each edge are given in the following
table.

=====  ====  =====  ========  ==============
Edge   Pins  Layer  Pitch     Order
=====  ====  =====  ========  ==============
West   294   M4     0.336 um  south to north
East   219   M4     0.480 um  south to north
North  112   M5     0.192 um  west to east
South  0
=====  ====  =====  ========  ==============

Positions are those of the pin centres, measured from the south-west corner of
the die. The tables of sections 10.1 to 10.3 are printed by
``scripts/pin_table.py`` from the pin order of the layout settings, from which
the floorplan places every pin. The pins of a bus follow each other one pitch apart, bit 0 first in
the order of its edge, and consecutive rows of a table continue at the same
pitch unless the next row starts further on.

10.1 West Edge
--------------

The west pins form one run from the bin pins at the south to the guard pins at
the north, with ``stall`` at mid-height, as listed in the following table.

=================  =========  =============  ============
Port               Bits       First pin, um  Last pin, um
=================  =========  =============  ============
bin_data           0 to 95    36.588         68.508
bin_index          0 to 8     68.844         71.532
bin_valid                     71.868
stall                         72.204
dec_valid                     72.540
dec_index          0 to 8     72.876         75.564
dec_data           0 to 95    75.900         107.820
guard_valid                   108.156
guard_data         0 to 79    108.492        135.036
=================  =========  =============  ============

10.2 East Edge
--------------

The east pins form one run from the matrix pins to the phasor pins at the
north, as listed in the following table.

=================  =========  =============  ============
Port               Bits       First pin, um  Last pin, um
=================  =========  =============  ============
mat_data           0 to 111   34.812         88.092
mat_index          0 to 8     88.572         92.412
mat_valid                     92.892
phasor_valid                  93.372
phasor_data        0 to 95    93.852         139.452
=================  =========  =============  ============

10.3 North Edge
---------------

The register port, the clocks, the resets and ``scan_en`` form one run at the
centre of the north edge, with ``clk`` at 72.252 um, the middle of the edge. Each scan chain has its
``scan_in`` pin and, one pitch east, its ``scan_out`` pin over the middle of
its strip, one of 15 strips of equal width across the core. The pins of chain
7, whose strip is the middle one, and of chain 15, which is clocked by
``cfg_clk``, join the central run. The order is listed in the following table.

=================  =========  =============  ============
Port               Bits       First pin, um  Last pin, um
=================  =========  =============  ============
scan_in, scan_out  0          6.732          6.924
scan_in, scan_out  1          16.092         16.284
scan_in, scan_out  2          25.404         25.596
scan_in, scan_out  3          34.764         34.956
scan_in, scan_out  4          44.124         44.316
scan_in, scan_out  5          53.484         53.676
scan_in, scan_out  6          62.796         62.988
reg_req                       63.420
reg_we                        63.612
reg_addr           0 to 7     63.804         65.148
reg_wdata          0 to 31    65.340         71.292
scan_in, scan_out  15         71.484         71.676
cfg_clk                       71.868
cfg_rst_n                     72.060
clk                           72.252
rst_n                         72.444
scan_en                       72.636
scan_in, scan_out  7          72.828         73.020
reg_ack                       73.212
reg_rdata          0 to 31    73.404         79.356
scan_in, scan_out  8          81.516         81.708
scan_in, scan_out  9          90.828         91.020
scan_in, scan_out  10         100.188        100.380
scan_in, scan_out  11         109.548        109.740
scan_in, scan_out  12         118.860        119.052
scan_in, scan_out  13         128.220        128.412
scan_in, scan_out  14         137.580        137.772
=================  =========  =============  ============
