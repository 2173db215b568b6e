==========================================
kittery-mtf barrel sector track finder
==========================================

Design
======

The board finds muon tracks in one barrel sector. Four station links bring one
36-bit frame per 25 ns crossing each, holding at most one segment in the barrel
format of *The Track-Finding Processor for the Level-1 Trigger of the CMS Endcap
Muon System* (section "SR/SP Inputs": 12-bit φ, 5-bit φ bend, 3-bit quality).
Two neighbor links bring the boundary segments of the adjacent sectors in the
same format. We build events by crossing label, extrapolate between the five
station pairs 1-2, 1-3, 2-3, 2-4 and 3-4, assemble tracks, cancel duplicates,
fit φ and η, look the rank up in an external SRAM and send the three best
candidates per crossing to the sorter in the 60-bit word of the same document
(section "SR/SP Outputs"). Variant B also drives a match link with finer φ and
η. Both variants come from one Verilog source with the top-level parameter
``VARIANT`` ("A" or "B").

The variants differ in the window width ``W`` (crossings per pass) and in the
crossing a track is assigned to.

=========================  ======================  ======================
Item                       Variant A               Variant B
=========================  ======================  ======================
Window ``W``               2                       3
Crossing of a track        pass label ``X``        second-lowest label of
                                                   tracks of three or more
                                                   stations, ``X`` otherwise
Match link                 idle frames             candidates
Latency limit              11 crossings (275 ns)   12 crossings (300 ns)
=========================  ======================  ======================

Every number that verification needs is defined once below. The C++ model in
``model/`` implements this document and is the reference for every output
frame.

Crossings, labels and ticks
===========================

A crossing is one period of the 40 MHz machine clock. The core runs at
80 MHz and sees two ticks per crossing (tick phase 0 and 1). The word clocks run
at 120 MHz and see three word cycles per crossing (word phase 0 to 2). The
phases are carried into each domain as strobes derived from the link PLL's
40 MHz output ``clk_cross`` (see `Clocks and resets`_).

The board keeps a local crossing counter ``LC`` (4 bits, the label of the
current crossing) and a 16-bit crossing count ``CC``, which a core reset
clears. A *slot* is one crossing of ``LC``. A frame is received in slot ``r``
when its last bit reaches the pins in that crossing at the nominal phase. Label
arithmetic is modulo 16. The age of a segment labelled ``L`` received in slot ``r`` is
``(LC(r) - L) mod 16``.

Link frames
===========

Serial mapping
--------------

Every link is 4:1 geared at 480 Mb/s per pair. A frame is three words sent in
one crossing, word 0 first, one word per word cycle. Bits ``[4p+3:4p]`` of a word
travel on pair ``p``, most significant bit first in time. The words are 12 bits
on the three pairs of a station or neighbor link, 24 bits on the six sorter
pairs and 16 bits on the four match pairs.

Station and neighbor frame
--------------------------

======  ===========  =============================================
Word    Bits         Field
======  ===========  =============================================
0       [11:10]      frame type
0       [9:8]        station minus one (0 to 3)
0       [7:0]        φ[11:4]
1       [11:8]       φ[3:0]
1       [7:3]        bend, two's complement
1       [2:0]        quality
2       [11:8]       label
2       [7]          bunch-zero marker
2       [6:0]        CRC-7
======  ===========  =============================================

Word 0 carries the type, the station and the upper φ bits, so the boundary
forwarder decides on it alone.

============  ======  ====================================================
Type          Code    Meaning
============  ======  ====================================================
``EMPTY``     0       no segment in this crossing, label is the crossing's
``SEG1``      1       first segment of the crossing, label is the crossing's
``SEG2``      2       second segment of an earlier crossing, own label
``IDLE``      3       no data, fixed payload, label is the sender's crossing
============  ======  ====================================================

A station link sends ``SEG1`` in the slot of its own crossing. A second segment
of crossing ``L`` is sent as ``SEG2`` in the first later slot that would
otherwise carry ``EMPTY``. Only ``EMPTY`` and ``SEG1`` frames carry the current
label, so the local counter is learned from those alone.

A sender discards a second segment that it has not sent by slot ``L+8``. With
station labels at most 4 crossings ahead of ``LC`` and 3 behind it, the age
that the board computes modulo 16 is then the real age of every segment, as
the acceptance table assumes. Without the limit, a second segment held for 12
crossings would be counted early, and one held for 16 would be filed under the
next crossing that carries its label.

``EMPTY`` and ``IDLE`` frames carry a fixed payload that gives every pair
transitions and a unique rotation, so that a stream of them passes the
receiver's frame check at no wrong rotation (see `Link receiver`_).

==================  =======  ======  =========  ===========================
Frame               φ        bend    quality    station field
==================  =======  ======  =========  ===========================
``EMPTY``           0xA3A    0x06    1          the link's station
``IDLE``            0xED9    0x13    6          0
flagged ``IDLE``    0xDAD    0x19    0          0
==================  =======  ======  =========  ===========================

On each pair, the fixed bits of these frames (type, station, φ, bend and
quality) match no frame of the set at any of the eleven wrong rotations, for
every value of the label, marker and CRC bits. ``model/check_formats`` proves
this by enumeration.

The CRC-7 has the polynomial x^7 + x^3 + 1, initial value 0x7F, no reflection
and no final inversion. It covers the 29 bits from word 0 bit 11 to word 2 bit
7, most significant first. The non-zero initial value makes an all-zero frame
invalid.

Sorter frame
------------

The 72-bit frame carries the 60-bit word of the sorter format with the label
and a CRC. Candidate 0 is the best of the three.

======  ===========  ==============================================
Word    Bits         Field
======  ===========  ==============================================
0       [23:19]      candidate 0 φ
0       [18:14]      candidate 0 η
0       [13:9]       candidate 1 φ
0       [8:4]        candidate 1 η
0       [3]          candidate 0 sign
0       [2]          candidate 1 sign
0       [1]          candidate 2 sign
0       [0]          error
1       [23:19]      candidate 2 φ
1       [18:14]      candidate 2 η
1       [13:7]       candidate 0 rank
1       [6:0]        candidate 1 rank
2       [23:17]      candidate 2 rank
2       [16:15]      crossing number (label bits [1:0])
2       [14:12]      spare
2       [11:8]       label
2       [7:0]        CRC-8
======  ===========  ==============================================

Word 0 holds no rank and no word holds more than 24 bits. The two ranks read
from SRAM A slot 0 and SRAM B slot 0 travel in word 1. The rank read from SRAM A
slot 1 travels in word 2 with the CRC, so the SRAM round trip overlaps the first
two words. Word 0 leaves in word phase 2 of one crossing and words 1 and 2 in
phases 0 and 1 of the next, and the match frame keeps the same phases.

The CRC-8 has the polynomial x^8 + x^2 + x + 1, initial value 0xFF, no
reflection and no final inversion. It covers the 64 bits before it, most
significant first. Because the CRC is linear, the transmitter adds the
contribution of the late rank as a fixed XOR matrix.

An absent candidate has φ, η, sign and rank all zero. The spare bits are 000 in
data frames. An idle frame has all candidates absent, error 0 and spare 101. A
flagged idle frame has error 1 and spare 111. Both carry the label of their
crossing and a valid CRC.

Match frame
-----------

Each candidate takes 12 bits, φ fine (7 bits) above η fine (5 bits), in the
same order as the sorter frame.

======  ===========  ==============================================
Word    Bits         Field
======  ===========  ==============================================
0       [15:4]       candidate 0
0       [3:0]        candidate 1 [11:8]
1       [15:8]       candidate 1 [7:0]
1       [7:0]        candidate 2 [11:4]
2       [15:12]      candidate 2 [3:0]
2       [11:8]       label
2       [7:0]        CRC-8 over the 40 bits before it
======  ===========  ==============================================

Idle match frames carry 0xAAA, 0x555, 0xAAA in the candidate fields and flagged
idle frames 0x555, 0xAAA, 0x555. Variant A sends idle match frames whenever its
sorter output is running and flagged idle frames otherwise.

Link receiver
=============

Each of the six receivers aligns its three pairs independently and then
delineates frames.

1. Tap scan. The scan judges every setting by a frame check that each legal
   frame passes, whatever it carries. A frame passes when its CRC-7 is good
   and its format is legal: an ``EMPTY`` frame carries the ``EMPTY`` payload
   and a station of the link, an ``IDLE`` or flagged ``IDLE`` frame its own
   payload and station field 0, and a ``SEG1`` or ``SEG2`` frame a station of
   the link. The CRC covers bits of all three pairs, so the scan first
   acquires the three rotations together and then sweeps each pair alone.

   * Acquisition. The three taps step together from 0 to 124 in steps of 4.
     At each setting the receiver tries one rotation triple per crossing
     until a frame passes. A triple is put back when its frame passes, and
     the search resumes after it when the triple is rejected, so each of the
     1,728 triples is judged once at every setting, however many frames of
     wrong triples pass by chance. The triple holds the setting when it then
     passes 8 frames before it fails a second one, so a single bad frame,
     for example one bad CRC in every nine frames, does not stop the scan.
     The first run of three or more settings that one triple holds is
     followed to its end, and the three taps go to its centre. The triple
     fixes the slot of every pair.
   * Sweep. Each pair in turn steps its tap from 0 to 124 while the other two
     keep their taps and rotations. At each setting it dwells 16 crossings at
     each rotation within two of its acquired one, since the taps span less
     than one and a half bits, and counts the frames that pass. A setting is
     good when the best rotation passes at least 12 frames, and at least four
     times as many as any other. The pair takes the centre of the longest
     run of good settings and that run's rotation. A pair without a run of at
     least three good settings starts the scan again.

   A setting that no triple holds costs 1,728 crossings, a few more to
   settle the taps, and about four for each frame that passes by chance.
   In the link unit tests such a setting takes 1,736 to 1,752 crossings,
   and we allow 1,800. A setting that the triple holds costs about 16. A
   rotation of the sweep takes 18 crossings, with the dwell, the verdict
   that is counted a crossing late and the change of rotation, and a setting
   about 100, so the three sweeps take about 9,600 crossings. In the link
   unit tests a receiver aligns 6,300 to 22,400 crossings after its reset
   (0.16 to 0.56 ms), most of it in acquisition settings at which some pair
   samples a bit edge. If the run is found only at the last settings, the
   scan takes about 32 x 1,800 + 9,600 = 67,000 crossings (1.7 ms).

   A wrong setting cannot pass the check for long enough to be taken:

   * A wrong rotation on a pair mixes that pair's bits of two consecutive
     frames. In a stream of ``EMPTY`` or ``IDLE`` frames with the label
     counting on, the mixed frame's fixed bits match no legal frame on that
     pair, and its CRC-7 passes only for a few labels.
     ``rtl/shell/tests/link/scan_criterion.py`` tries every pair up to a frame
     early or late, bit by bit, from every label. A wrong choice passes at
     most 4 of any 9 consecutive frames (``EMPTY`` of stations 3 and 4, and
     ``IDLE``), against the 8 of 9 that the acquisition needs, and a single wrong pair
     passes at most 1 frame of a dwell, against the 4 that would break the
     four-to-one rule. The format check alone passes wrong rotations
     throughout, so the CRC-7 is what excludes them.
   * Where segments are involved, the mixed bits carry segment data, and the
     CRC-7 agrees by chance in 1 frame of 128. The acquisition takes a triple
     only after one pass and 8 more among the next 9 frames, 9 x 2^-63, about
     2^-60, per tried triple and about 2^-44 for the 55,296 triples of a whole
     scan. The sweep needs 12 passes in a dwell of 16 at a wrong rotation.
   * All three pairs one frame early or late deliver legal frames, and the
     check cannot tell them apart. The slot is therefore chosen by the first
     run of three settings, as `Input phase window`_ describes. A pair whose
     sweep crosses the rotation wrap takes bits of a neighbouring slot while
     the other two do not, and fails the CRC-7, so the sweep keeps every pair
     in the acquired slot.

2. Delineation. With the three rotations applied, the link is aligned after 8
   consecutive frames with a good CRC-7. It is declared lost after 4
   consecutive frames with a bad CRC-7, and the scan restarts. All four are
   delivered as invalid and counted.
3. Delivery. An aligned receiver delivers one frame per crossing to the core at
   a fixed tick of the crossing, independent of the rotations found, as long as
   the input skew stays inside the 12-bit rotation range. A frame with a bad
   CRC-7 is delivered as invalid and counted.

A station receiver accepts ``EMPTY`` and segment frames of its own station
only. A neighbor receiver accepts segment frames of every station and no
``EMPTY`` frame, because the forwarder copies segments alone.

The receiver does not track a drifting phase after alignment. A drift that
leaves the eye produces CRC errors and, after four in a row, a new alignment.

Input phase window
------------------

The phase of a pair is the time at which the first bit of a frame reaches its
pins, against the nominal phase of the frame's slot. Four fixed parts of the
receiver decide in which slot a frame of a given phase is handed to the core.

* Gearing. The IDDRX2F leaves reset on a falling word edge, so it loads its
  word register between two word edges and the word reaches its outputs at the
  next word edge. The newest bit of a word therefore leaves the cell 2.5 edge
  periods (10.4 ns) after it is sampled. Released on a rising word edge, the
  cell would load on the word edges and hold every word one edge period
  longer, and every rotation below would take first bits 4.17 ns earlier, so
  the slot would change near 10.2 ns late. The two latencies are those of the
  simulation model, which follows Lattice's simulation library. The link unit
  testbench releases the link reset from a word register, as the board does.
* Rotation. The sampler takes one bit per edge of the 240 MHz edge clock, 2.083
  ns apart. Rotation ``r`` takes a first bit that reaches the sampler from
  ``2.083 r - 10.42`` ns to ``2.083 r - 8.33`` ns after the nominal phase, so
  the 12 rotations span 25.0 ns, one crossing.
* Hand-over. The frame of slot ``r`` is handed to the core at the edge that
  starts tick 1 of crossing ``r+2``, 62.5 ns after its nominal first bit, at
  every rotation. Rotation 11 is the latest that meets this edge. Its last bits
  of word 2 leave the IDDRX2F at the word edge at 50.0 ns, and the hand-over
  register is loaded at 58.3 ns. A later first bit is taken at rotation 0 of
  the next slot.
* Taps. The DELAYF adds 0 to 3.1 ns ahead of the sampler (taps 0 to 124 of
  25 ps).

A pair whose first bit arrives from 11.5 to 14.6 ns late therefore meets two
eyes as the tap rises: the eye of rotation 11, then the rotation wrap to 0, and
the eye of rotation 0 in the next slot. Taking the longer run would let the
widths of the two eyes choose the slot, and they change with jitter and traffic
from one scan to the next. The acquisition therefore takes the first run of
three settings, counted from tap 0, so a run after the wrap is taken only when
the eye before it holds fewer than three settings. The slot then
changes at one phase, where the rotation-11 eye that tap 0 cuts keeps fewer
than three held settings. Its late edge lies at 14.6 ns, less two tap steps
(0.2 ns) and the jitter.

With 250 ps of peak jitter, in steps of 100 ps and with one jitter seed, the
unit testbench delivers a first bit from 10.8 ns early to 14.1 ns late in its
own slot, and from 10.9 ns early and 14.2 ns late on in the neighbouring slot.
The acquisition fixes one slot for the three pairs, so they never choose apart.

The upstream system must deliver the first bit of every station frame, on each
of the three pairs and with skew, jitter and drift included, between 4.1 ns
before and 13.0 ns after the nominal phase. This is the specification's input
phase window. A frame that arrives early is handed over at the same edge, so
each nanosecond early adds one to the latency, and the early end is set by the
latency limit. The late end keeps 1.1 ns from the last own-slot phase at 14.1 ns.
Inside the window every scan gives the frame's own slot. Below 11.5 ns late
the scan meets no wrap. At 13.0 ns the run before the wrap holds the 15
settings from tap 0 to tap 56 and the pairs take tap 28, while the run after
the wrap holds 14, so a choice by length would be decided by a single
setting.

=====================================  ========  ==========  ==========
First bit against the nominal phase    Slot      Variant A   Variant B
=====================================  ========  ==========  ==========
4.1 ns early, start of the window      own       274.9 ns    299.9 ns
nominal                                own       270.8 ns    295.8 ns
13.0 ns late, end of the window        own       257.8 ns    282.8 ns
10.6 ns early, outside the window      own       281.4 ns    306.4 ns
14.4 ns late, outside the window       next      281.4 ns    306.4 ns
limit                                            275.0 ns    300.0 ns
=====================================  ========  ==========  ==========

The latencies follow from the 270.8 ns and 295.8 ns that the top-level
testbench measures at the nominal phase (see `Latency`_). A neighbor link has
no latency limit of its own. Its frames are received in the same window of
their receive slot (see `Edge deadline`_).

Crossing label
--------------

The local counter ``LC`` is taught once per core reset or resync. In every
crossing each station link whose frame is ``EMPTY`` or ``SEG1`` with a good
CRC-7 votes with that frame's label. A label teaches when at least two voters
carry it and they are more than half of the voters, that is two of two or
three voters, or three of four. ``LC`` takes that label in the first crossing
in which one teaches, and the frames of that crossing are filed under it. A
link one slot early or late is outvoted by two others, and a tie of two
against two, or of one against one, teaches nothing, so ``LC`` never takes the
label of a single link. Neighbor frames never vote.

Frames handed over before ``LC`` is taught are dropped on every link and not
counted by the builders. From the teaching crossing on, every ``EMPTY`` or
``SEG1`` frame on a station link whose label differs from ``LC`` increments
that link's label error counter, so a link outvoted in that crossing is
counted there. Its segments are still filed by their own labels.

The upstream system must therefore keep at least two station links aligned
with their own crossing labels, and in the crossing that teaches ``LC`` the
voting links that carry the crossing's own label must be a majority. With
fewer than two such links ``LC`` is never taught and the sorter and match
links send flagged idle frames (see `Reset domains`_).

Event builder
=============

There is one event builder per input link. Each stores the segments of 16
labels, indexed by label: two per label in a station builder, and ``W`` per
label in a neighbor builder (two in A, three in B), which is the most that a
neighbor link can deliver under one label before the ownership deadline (see
`Edge deadline`_). The slot of a stored segment is 0 for the first one filed
under its label, 1 for the second and 2 for the third.

A segment is an *edge segment* when its frame is one that the boundary
forwarder copies to a neighbor, that is when ``φ[11:4] < EDGE_LEFT`` or
``φ[11:4] >= EDGE_RIGHT``. On station link 2 such a segment decides the
ownership of a track on both sides of the edge, so both boards must use it in
exactly the same passes, and the station 2 builder treats it apart (*edge
station-2 segment*).

Acceptance
----------

A ``SEG1`` or ``SEG2`` frame with a good CRC delivered in slot ``r`` with label
``L`` has the age ``a = (LC(r) - L) mod 16``.

==================  ===================  ====================  =====================
Age                 Station link         Neighbor link         Counter
==================  ===================  ====================  =====================
0 to ``W-1``        filed                dropped               early (neighbor
                                                               link)
``W``               filed, but an edge   filed in B (age 3),   edge late (edge
                    station-2 segment    dropped in A (age 2)  station-2 segment),
                    is dropped                                 early (neighbor link
                                                               in A)
``W+1``             dropped              filed                 late (station link)
``W+2``             dropped              filed if station 2,   late (station link,
                                         else dropped          neighbor not stn 2)
``W+3`` to 11       dropped              dropped               late
12 to 15            dropped              dropped               early
==================  ===================  ====================  =====================

A neighbor segment younger than 3 is dropped and counted as early. A
forwarded frame is received three slots after its station frame (see `Edge
deadline`_), so only a label error on a station link of the sending board,
for example a station-2 link one label ahead, can bring a younger one. Filed,
such a segment would reach this board's ownership check in a pass in which
the sending board does not use it, so this board could cancel its own
station-3 track while the sending board reports none. It could also give a
label more segments than it has slots.

An edge station-2 segment of age ``W`` is dropped, because the neighbor
cannot receive it before its ownership window closes. It is counted as edge
late and not as late. A neighbor segment of station 1, 3 or 4 at age ``W+2`` is
dropped and counted late, because the main window of its last pass closed at
age ``W+1`` and only the ownership window, which takes station 2 alone, is still
open. A segment for a label whose slots are all taken is dropped and counted as
overflow. With the forwarder timing below, a neighbor label never receives more
segments than it has slots. A station-link segment whose station field differs
from the link's station is dropped and counted as a station error. ``EMPTY``
and ``IDLE`` frames file nothing.

Passes and windows
------------------

Pass ``X`` looks at the labels ``X`` to ``X+W-1``. Its window holds:

* from each station builder, the segments of those labels filed by the end of
  slot ``X+W``, except that an edge station-2 segment counts only when it was
  filed by the end of slot ``X+W-1``,
* from each neighbor builder, slots 0 and 1 of those labels as filed by the end
  of slot ``X+W+1`` (main window),
* from each neighbor builder, the station-2 segments of those labels filed by
  the end of slot ``X+W+2`` (ownership window), taken from slots 0 to
  ``W-1-k`` of label ``X+k``.

The oldest label thus gets ``W`` crossings for a second segment on a station
link and ``W+1`` crossings of lag on a neighbor link. The ownership window is
one crossing longer still, so a station-2 segment that the neighbor used in its
own pass ``X`` reaches this board's ownership check even when it was a second
segment. An edge station-2 segment received in slot ``r`` is used by its own
board in the passes ``max(L-W+1, r-W+1)`` to ``L`` and reaches the neighbor's
ownership windows of exactly the same passes (see `Edge deadline`_), so the
two boards always agree on who owns a track. At age ``W`` that range is empty.

The slots left out of the neighbor windows cannot be filled in time. A label
``X+k`` holds by the end of slot ``X+W+1`` at most ``W-1-k`` neighbor segments
and by the end of slot ``X+W+2`` at most ``W-k``, because the first of them
is filed in slot ``X+k+3`` at the earliest and the link brings one per slot. In
variant A a neighbor label therefore uses slots 0 and 1, and in variant B the
third slot only ever holds a station-2 segment of age ``W+2``.

Timeout
-------

The label ``L`` is cleared in tick 1 of slot ``L+W+1`` in a station builder and
of slot ``L+W+3`` in a neighbor builder, after the last read that uses it. No
write can hit the label being cleared in that tick, because a segment of label
``L`` is late by then (age ``W+1`` or ``W+3``), and so is one of label ``L+16``.
With at most ``W+3 = 6`` crossings of life, a label is free long before it
comes round again 16 crossings later.

Pipeline
--------

The builder runs on ``clk_core``. The receiver hands over one frame per
crossing, valid from the core edge 12.5 ns into the crossing, and the builder's
tick 0 below is the core tick that starts there.

========  ===================================================================
Tick      Action
========  ===================================================================
0         label compare: age from the incoming label and ``LC``, slot choice
          from the label's valid bits, which are kept in registers
0         window read of the pass labels from the store into the window
          registers, with the incoming segment taken straight into the window
          when it is accepted under one of the pass labels (newest-label
          bypass), because the store is written only in tick 1; an edge
          station-2 segment is never bypassed
0         ``LC`` and the read labels of the next crossing registered
1         slot write into the label-indexed store and valid bit set
1         timeout clear of the expiring label's valid bits, whose label is
          computed one tick ahead from ``LC``
1         valid bits of the next crossing's read labels registered as they
          stand after the write and the clear
========  ===================================================================

Each builder counts ``LC`` in a register of its own. The read labels of a
crossing are registered with the count a crossing ahead, and their valid bits
at the end of the tick 1 before, so the window read in tick 0 starts from
registers. The registered valid bits are the ones that the slot choice of a
segment filed under that label sees. The incoming segment therefore enters
read ``r`` when its label equals that read's label and its age is accepted,
in the first slot whose registered valid bit is clear. An edge station-2
segment skips the bypass and enters only the reads of later crossings, which
is what keeps it out of the pass whose window closes in its own slot. The
bypass ignores tick 1 and the core reset, which the
window registers apply themselves, to keep both nets off the path from the
received frame to the window.

The station builder reads the window of pass ``LC-W`` and the neighbor builder
the main window of pass ``LC-W-1`` and the ownership window of pass
``LC-W-2``, so a neighbor builder reads ``W+1`` labels in tick 0. The incoming
segment is bypassed into whichever of these labels it is filed under, not only
into the newest one, because a ``SEG2`` of age ``W`` belongs to the oldest. The
store is read in tick 0 and written in tick 1, so what it returns for an
address written in the same cycle never matters. The label being cleared is
never the label being written, because every segment of the cleared label is
already late. A core reset in either tick drops a segment that waits in the
write registers and clears the valid bits and their registered copies. The
store itself is not cleared.

The frames of the crossing that teaches ``LC`` are filed under it, and passes
run from that crossing on. In that tick 0 the core hands every builder the
taught label together with a learn strobe, and the builder computes
the age from both this label and its own count and selects the taught one
last, which keeps the learning decision behind the subtraction. The count and
the read labels are loaded at the end of that tick. Their registered values
are stale in the teaching crossing, but ``LC`` is taught only after a core
reset, when the store holds nothing, so that crossing's window takes only the
bypass, which compares the frame's label with the taught label less the
read's age. Frames handed over before ``LC`` is learned are dropped and not
counted.

Model checks
------------

Two Murphi models in ``murphi/`` check the label protocol of the builder.
``make -C murphi model`` runs each for ``W`` = 2 and 3 with rumur and fails on
an error, a cover that is never reached, or a run longer than 300 s.
``make -C murphi planted`` applies each fault in ``murphi/planted/`` to a copy
of its model and fails unless the verifier stops with the failure that the
fault's first line names.

``builder_messages.m`` follows the frames of one builder per run, a station
builder or a neighbor builder chosen at power-up, because two builders share
only ``LC`` and the resets. Station link 1 sends by the ``SEG1`` and ``SEG2``
rules above and may stop sending for good, and any of its frames may be an edge
station-2 segment, which makes it the station 2 link. Station link 2 only
teaches ``LC``, and the neighbor link delivers segments of any age from 3 on.
Core resets, resyncs,
alignment and its loss, and frames with a bad CRC-7 happen at any time. A
message that the builder's state does not expect is an error.

``builder_pipeline.m`` runs the Pipeline table tick by tick for one station or
one neighbor builder, with the valid registers, the label-indexed store, the
write registers between the ticks, the expiring label computed in tick 0 and
the window registers. It has no stall, and its only bypass is that of the
incoming segment into the window, which an edge station-2 segment skips. A
reference files every frame at once by
the rules of this section, and the builder's tables must match it.

The models check:

* ownership: a slot holds one segment of its label from its filing to the
  label's clear, no label keeps a segment past its timeout, and in the
  pipeline the valid bits and the store equal the reference at every tick,
* data: every accepted segment is read by exactly the passes whose windows
  take it, and every window register holds exactly the reference's segments
  of its labels filed by the pass deadline,
* order: slot 0 holds the first segment filed under a label, and a station
  label takes ``SEG1`` before ``SEG2``,
* the edge rule: an edge station-2 segment is read by the passes after its own
  crossing only, and one of age ``W`` is dropped, since no pass would read it,
* the age table: for station segments the class of the age modulo 16 equals
  the class of the real age,
* unexpected messages: a frame handed over during a core reset, ``LC`` taught
  by a neighbor frame, a ``SEG1`` for a station label that holds a segment, a
  third station segment for a label, a neighbor label with all ``W`` slots
  taken, a write to the label being cleared,
* progress: ``LC`` is learned in the first crossing in which a teaching
  station link delivers ``EMPTY`` or ``SEG1`` with a good CRC, and from every
  state the passes can run again, so the builder never deadlocks.

The models leave out the following.

* Only one builder is modelled per run, and station link 1 queues one second
  segment at a time. A further second segment in that time is discarded by
  its sender.
* ``LC`` is taught by the first station link that carries the label, where the
  design waits for a majority of at least two (`Crossing label`_). A crossing
  without a majority looks to the builder like one before alignment, and the
  vote itself is compared with the model in every case of four links by
  ``rtl/core/tests/label_vote_tb.cpp``.
* The label offset between the station links is fixed for a run (4 crossings
  ahead to 3 behind). An offset that changes without a new alignment is not
  modelled.
* Neighbor frames have an age of at least 3, since a forwarded frame reaches
  the neighbor three slots after its arrival (`Edge deadline`_). In the
  message model ages 3 to ``W+3`` and 12 stand for their classes. A case file
  may still deliver younger neighbor frames, which the model and the RTL file
  by the same table, but this is not model-checked.
* The two boards are not modelled together, so that an edge station-2 segment
  reaches both boards' windows of the same passes rests on the timing of
  `Edge deadline`_.
* The message model keeps labels modulo 16 and holds the store rotated so that
  ``LC`` reads 0, which removes only the 16 rotations of each state. The
  pipeline uses labels modulo ``W+4`` (6 in A, 7 in B), the smallest modulus
  at which a neighbor label is cleared before it comes round again, so a label
  held one crossing too long meets its next use at once.
* A segment carries only its arrival crossing and whether it is from station
  2. Its fields, the CRC, the bunch-zero marker and every counter other than
  the late and early classes are not modelled.
* The pipeline reads all pass labels of a crossing in one tick. A store built
  as registers or as copies of the slot RAM matches this. A window held in
  shifting registers, with only the newest label read from the store, is
  equivalent when the incoming segment reaches every window position, but is
  not checked.

Track finding
=============

Candidates
----------

A candidate is a segment of the window with its origin (local, left or right),
label, slot, station, φ, bend and quality. The extended φ of a candidate is its
φ for local segments, φ - 4096 for the left neighbor and φ + 4096 for the right
neighbor (15-bit signed). For each station the candidates are numbered in this
order: local segments by label offset (0 to ``W-1``) and slot, then the left
neighbor's segments of that station in the same order, then the right
neighbor's. Index 0 to ``2W-1`` are local, ``2W`` to ``4W-1`` left, ``4W`` to
``6W-1`` right.

Two segments are the same segment when station, origin, label and slot are
equal.

Extrapolation
-------------

Each station pair (i, j) with inner station i has a road table indexed by the
inner candidate's ``{bend, quality}`` (8 bits). An entry holds ``lo`` and ``hi``
(9-bit signed, ``{hi, lo}`` in an 18-bit word). The inner candidate a and outer
candidate b match when both are valid, not both come from neighbors, and
``lo <= φ(b) - φ(a) <= hi`` with extended φ. An entry with lo > hi matches
nothing. The tables reset to lo = 1, hi = 0.

The pairs evaluated are:

=========  ==============================  ==============================
Pair       Inner candidates                Outer candidates
=========  ==============================  ==============================
1-2        station 1, all                  station 2, local
1-3        station 1, all                  station 3, local
2-3        station 2, local                station 3, all
2-3 own    station 2, neighbor, ownership  station 3, local
           window
2-4        station 2, local                station 4, all
3-4        station 3, local                station 4, all
=========  ==============================  ==============================

The ownership part of 2-3 uses the same road table as the rest of 2-3, kept
in a copy of its own. It runs two ticks behind the main compares, because the
ownership window is registered at P2: it looks its roads up in the P2 tick and
compares in the P3 tick. The local station-3 candidates that it needs are
copied at the end of the P0 tick, because the candidate lists of the next pass
replace them at P2 (see `Stages of a pass`_).

Assembly
--------

Tracks are anchored on local segments only, which implements ownership: the
board reports a track exactly when its station-2 segment is local, or when it
has none and its station-3 segment is local.

* A type-2 track is anchored on each valid local station-2 candidate ``a``. Its
  partners are the best station-1 candidate matching ``a`` on 1-2, the best
  station-3 candidate on 2-3 and the best station-4 candidate on 2-4.
* A type-3 track is anchored on each valid local station-3 candidate ``b`` that
  no station-2 candidate matches, neither on 2-3 in the main window nor on the
  ownership part of 2-3. Its partners are the best station-1 candidate on 1-3
  and the best station-4 candidate on 3-4.
* A local station-3 segment that the ownership part of 2-3 reached in one of
  the passes ``X-W+1`` to ``X-1`` whose windows were read after the latest
  reset (pass ``P`` counts when ``P+W`` is at or after the reset slot) is *owned
  by the neighbor* in pass ``X``. Its type-3 track is removed before the cancellation,
  like a matched anchor, but it counts as a track of the pass for the rule on
  defined passes (see `Complete crossings`_).

The second rule keeps the edge rule exact when the station-2 segment carries
an earlier label than the station-3 segment. The owner finds the track in the
pass of the station-2 label, which the neighbor's station-3 anchor also sees
and leaves to it. In the next pass the station-2 segment has left the window,
and on one board rule 3 below would cancel the station-3 anchor's track as a
sub-track of the kept one. Across the edge that kept track is on the other
board, so the neighbor remembers the ownership match instead. In the generated
edge traffic of ``runs/model-stats.md`` this removed every edge muon reported
by two sectors whose segments all left the forwarders at once.

The best partner is the matching candidate with the lowest index, so a local
segment comes before a neighbor segment and an earlier label before a later
one. Choosing by quality first cost about 4,000 LUTs in variant B and let a
track take the next crossing's segment, which the cross-pass rule then denied
to that crossing's own muon. A track exists when its anchor has at least one partner. There are
``2W`` type-2 and ``2W`` type-3 anchors per pass.

=======  ==========  =======  ==========
Mode     Stations    Mode     Stations
=======  ==========  =======  ==========
1        1 2 3 4     6        1 2
2        1 2 3       7        1 3
3        1 2 4       8        2 3
4        1 3 4       9        2 4
5        2 3 4       10       3 4
=======  ==========  =======  ==========

A track's key is ``{n, qsum}`` (3 + 5 bits), where ``n`` is its number of
stations and ``qsum`` the sum of its segment qualities. Tracks are ordered by
key, higher first. Among equal keys a type-2 track comes before a type-3
track, and then the lower anchor index first. In variant B, among tracks for
the same crossing from different passes, the later pass (lower offset ``d``,
defined below) comes first at equal key.

Cancellation
------------

A track of pass ``X`` is kept only if all of these hold:

1. It contains a segment labelled ``X``. Each track is therefore found in one
   pass only, the one whose oldest label is its earliest label.
2. No track of pass ``X`` that comes before it shares a segment with it
   (duplicate cancellation). All tracks of the pass are compared at once, so a
   track can be cancelled by one that is itself cancelled.
3. It shares no segment with a kept track of passes ``X-1`` to ``X-W+1``
   (cross-pass cancellation). This removes a sub-track found again after its
   earliest segment has left the window.

The kept set of pass ``X`` is ``S(X)``. All three rules act before any track is
trimmed, so the best tracks of a crossing are never lost to a track that is
cancelled later.

In the core a track names its segment at each station by a 5-bit code
``{origin, label offset, slot}`` of the candidate, with origin 0 local, 1 left
and 2 right. A station without a segment takes a code of its own track that no
candidate has, so two tracks share a segment exactly when the codes of one
station are equal, and rule 2 compares codes only.

Rule 3 is checked in the P3 tick on the partner choices, which are one-hot by
candidate position. A history bitmap by station and candidate position holds
the segments of ``S(X-1)`` to ``S(X-W+1)``, numbered as pass ``X`` sees them,
so a segment at label offset ``k`` in pass ``X-1`` is the candidate at offset
``k-1`` in pass ``X``. With P0 of pass ``X`` in tick ``2X``, the P3 tick of pass
``X`` is tick ``2X+3``, which is also the P5 tick of pass ``X-1``. In that tick
the bitmap is formed from three registers:

* the kept set ``S(X-1)``, registered at the end of the P4 tick of pass ``X-1``,
* the one-hot choices of pass ``X-1``, registered at its P4,
* the bitmap of pass ``X-1``, shifted by one label offset.

A track's history bit is set when one of its choices hits the bitmap. The
filter registers it at P4 together with the other reasons to drop the track,
and the bitmap is registered at P4 for the next pass. The bitmap is empty in
the P3 tick of the first pass after a core reset, because no pass is in its P5
tick then.

Crossing assignment
-------------------

In variant A every track of ``S(X)`` belongs to crossing ``X``. In variant B a
track of three or more stations belongs to crossing ``X + d``, where ``d`` is
the second-lowest label offset among its segments (counting repeated labels),
and a two-station track belongs to ``X`` (``d = 0``).

The candidates of crossing ``Y`` are the tracks of ``S(Y)`` with ``d = 0``, of
``S(Y-1)`` with ``d = 1`` and of ``S(Y-2)`` with ``d = 2`` in variant B, and
``S(Y)`` in variant A. The three best in track order are sent, best first.

The core applies the cancellations and chooses the three best in one stage
(P5). In variant B the same stage also keeps the best three tracks of offsets
1 and 2, which are held one and two passes and join the selection of their
crossing. The result equals the three best of the candidate set, because the
cancellations act first. Every track of a pass is fitted while the
cancellations run, so no track is trimmed before them.

Stages of a pass
----------------

A pass starts every second core tick, and each stage register holds for two
ticks. The registers loaded at the start of each stage are:

=====  ========================================================================
Stage  Registered at the start of the stage
=====  ========================================================================
P0     candidate lists, held through P1
P1     road entries, read at the falling edge in the middle of the P0 tick;
       local station-3 candidates for the ownership compare, held through P2
P2     match matrices, ownership window
P3     partner choices, segment codes, qualities, track modes; ownership
       road entries, read at the falling edge in the middle of the P2 tick;
       low nine bits of the outer φ and block relations of the ownership
       compare
P4     complete track records; dead bits with the history bit, type-3
       shadows; history bitmap of the next pass; class-folded order matrices,
       held-pick positions; ownership bits; fit constant sets, read from block
       RAM with the P3 mode
P5     kept set; rank part of the core output (rank addresses, signs) and the
       slot selects; products of every fit; class-1 and class-2 picks of
       variant B
P6     fit results of every track
P7     fitted φ and η of the three sent candidates, held through P8
=====  ========================================================================

The choice in the P4 tick moves only one-hot slot selects and the 17 bits of
rank fields of the record (Δφ12, Δφ23, mode, sign), to which the η region and
the parity are added. The registered slot selects pick the fitted values of the
chosen tracks in the P6 tick.

Fits and their resources
------------------------

A pass holds ``2W`` type-2 and ``2W`` type-3 tracks, so there are 12 fits in
variant B and 8 in A, one per track record. Each fit uses ten MULT18X18D and
keeps its sixteen 144-bit constant sets in four block RAMs (see `Figures that
disagree`_). The fit reads its set at the end of the P3 tick, with the mode that the track builder registers at P3, registers its
products inside the multipliers at P5 and its results at P6.

========================  ===========  ===========  ==================
Resource                  Variant A    Variant B    Core region
========================  ===========  ===========  ==================
MULT18X18D in fits        80           120          150
block RAM in fits         32           48           153
block RAM, road tables    22           33
========================  ===========  ===========  ==================

The core region (columns 6 to 120, rows 4 to 81) holds the three multiplier
rows, so B leaves 30 multiplier sites free. The block RAM of the spy
buffer lies in the bottom strip, outside the region.

Held picks
----------

In variant B the best three tracks of offset 1 of pass ``X-1`` and of offset 2
of pass ``X-2`` join the choice of crossing ``X``. A held pick keeps its key,
its rank fields and its fitted values, which are taken from the fit results of
its own pass before the next pass overwrites them. The held picks are compared
with the tracks of pass ``X`` and with each other in the P3 tick. Because
their mutual order is then known, only the three best of them can take a slot.
Their positions are registered at P4, and they are merged into three
candidates from registers in the P4 tick, beside the cancellation. The choice of
crossing ``X`` therefore ranks the ``4W`` tracks of the pass and three held
picks. At equal key a track of pass ``X`` comes before a held pick, and a
class-1 pick before a class-2 pick.

Fit
---

Each track is fitted with constants chosen by its mode. The anchor
station is ``s_a`` (2 or 3) with extended φ ``φ_a``. For each station ``s``
present, ``u_s = φ_s - φ_a`` and ``v_s = bend_s`` (signed), and both are zero for
an absent station or the anchor's own ``u``. Let ``w0 = v_{s_a}`` and ``w1`` be
the φ of the outermost present station minus that of the innermost.

::

    sum_phi = Σ_s (A_s * u_s + B_s * v_s)               s = 1..4
    phi_fit = clamp(φ_a + C_phi + (sum_phi >>> 8), 0, 4095)
    eta_fit = clamp(C_eta + ((E_0 * w0 + E_1 * w1) >>> 8), 0, 1023)

``>>>`` is an arithmetic shift that rounds toward minus infinity. The twelve
constants of a mode (``A_1..A_4``, ``B_1..B_4``, ``E_0``, ``E_1``, ``C_phi``,
``C_eta``) are 12-bit signed, stored as one 144-bit set in the order listed,
``A_1`` in the least significant bits. The ten products use ten multipliers per
fit. The sets reset to zero.

The fit requires every partner to meet a road of its anchor (φ of the outer
station minus φ of the inner one in [-256, 255]), so ``u_s`` and ``w1`` lie in
[-512, 511] and are formed exactly from φ[9:0] of each station. A track
therefore carries only the low ten bits of a partner's φ, and the anchor's φ
in full for ``φ_a``.

The sorter fields are φ = ``phi_fit[11:7]`` and η = ``eta_fit[9:5]``. The match
fields are φ fine = ``phi_fit[6:0]`` and η fine = ``eta_fit[4:0]``. The sign is
the sign bit of the anchor's bend.

Rank address
------------

The rank address follows the rank memory of *The Track-Finding Processor for
the Level-1 Trigger of the CMS Endcap Muon System* (section "Pt Assignment
Memory Scheme"): Δφ12 8 bits, Δφ23 4 bits, η 4 bits, mode 4 bits, sign and
front/rear 1 bit each. With the present stations in increasing order ``s1 <
s2 < s3``:

=========  =======  =================================================
Bits       Field    Value
=========  =======  =================================================
[21:14]    Δφ12     min(abs(φ(s2) - φ(s1)), 255)
[13:10]    Δφ23     min(abs(φ(s3) - φ(s2)) >> 4, 15), 0 for two stations
[9:6]      η        ``ETA_REGION`` register
[5:2]      mode     track mode
[1]        sign     sign bit of the anchor's bend
[0]        F/R      ``SECTOR_PARITY`` register
=========  =======  =================================================

Barrel segments carry no η, so the η field of the address is the board's
configured region. The address is formed from assembler outputs, so the reads
start as soon as the selection ends. The rank is bits [6:0] of the SRAM word.
An absent candidate sends rank 0 whatever the read returns.

Error bit
---------

The error bit of crossing ``Y`` is set when any station link was not aligned
or delivered a frame with a bad CRC-7 in slots ``Y`` to ``Y+W``.

Boundary forwarder
==================

The forwarder copies station frames near either sector edge to the neighbor
transmitter on that side, unchanged and with their CRC. A ``SEG1`` or ``SEG2``
frame from an aligned station link whose station field is the link's own goes
left when ``φ[11:4] < EDGE_LEFT`` and right when ``φ[11:4] >= EDGE_RIGHT``
(registers, reset 0x10 and 0xF0). In variant A a ``SEG2`` frame of station 1,
3 or 4 is not copied, because it reaches the neighbor at age ``W+2`` or later,
when the neighbor takes station 2 alone. These tests use word 0 alone, so
frames with a bad CRC-7 are copied too.

Each side sends one frame per slot, the first of its candidates in the send
order below, or ``IDLE`` with the label of the send slot when it has none. The
``IDLE`` frame is flagged while the board's output is not running. Until
``LC`` is learned after a reset the label of the send slot stands still, and
the transmitter counts the ``IDLE`` label on by one per crossing from the last
label it sent. Identical ``IDLE`` frames in every crossing would show a valid
CRC-7 at a wrong rotation for some labels (0, 2, 4 and 6 of flagged ``IDLE``),
which a receiver at the neighbor can take.

The send slot's label follows ``LC`` only while ``LC`` steps by one per
crossing. A core reset clears ``LC``, which then stands at 0 until it is
learned, so the label stands still from the reset until the crossing after the
learning. A link reset clears the forwarder's send label, so the transmitter
counts on until the crossing after the forwarder's first decision and follows
the send label again only from then. Across either reset the ``IDLE`` labels
therefore count on by one per crossing with no jump, as long as the upstream
labels do.

Decision
--------

The frame of send slot ``d`` is chosen on word 0 of the frames received in slot
``d-1``, in the word cycle in which each receiver loads that word into its
register. A frame's class is that of its link: station 2, station 3, or
stations 1 and 4. Per side the candidates are:

* the arrivals: frames received in slot ``d-1``, at most one per link,
* in variant B the held frames: frames received in slot ``d-2`` and not sent
  in slot ``d-1`` whose label is that of slot ``d-2``. Such a frame has the
  age ``W-1`` at slot ``d`` and reaches the neighbor's main window in its last
  slot. Variant A holds no frame, because a frame sent one slot late reaches
  the neighbor only at age ``W+2``.

=====  ======================================================================
Order  Candidate
=====  ======================================================================
1      station-2 arrival, ``SEG1`` or ``SEG2``
2      station-3 held frame
3      station-3 ``SEG1`` arrival
4      station-1 held frame
5      station-4 held frame
6      station-1 ``SEG1`` arrival
7      station-4 ``SEG1`` arrival
8      station-3 ``SEG2`` arrival
9      station-1 ``SEG2`` arrival
10     station-4 ``SEG2`` arrival
=====  ======================================================================

A ``SEG2`` arrival of station 1, 3 or 4 (variant B only) goes after every
``SEG1`` candidate. It carries an older label, so it is at least one crossing
old and reaches the neighbor's main window only when it is sent at once with
age 1. Ranked by its station, a station-3 ``SEG2`` of age 2 received together
with a station-1 ``SEG1`` would be sent, reach the neighbor at age ``W+2`` and
be dropped there as late, while the station-1 frame, held, could lose the next
slot to a station-3 arrival and be dropped as well.

The first candidate present is sent. In variant B an arrival that is not sent
becomes a held frame of slot ``d+1``, and a held frame that is not sent, or
whose label is not that of its slot, is dropped. In variant A an arrival that
is not sent is dropped. A station-2 frame is never held or dropped, because at
most one arrives per slot and it goes first, so it always leaves in send slot
``r+1`` for a frame received in slot ``r``.

==================  ======================================================
Counter, per side   Counts
==================  ======================================================
delayed             held frames sent
dropped             frames copied for the side and never sent
==================  ======================================================

The counters are 16 bits wide. The delayed count saturates, and the dropped
count wraps, because the register bus follows its low byte into a 32-bit count
(interface, Counters). The drops of send slot ``d`` are
counted before slot ``d+1`` is decided. A resync clears the held frames, and a
core reset leaves them.

The held frames' labels arrive in word 2, in the word cycle before the
decision, so their order and label check are registered a word ahead. The
decision itself needs only each arrival's type, station field and edge tests
and the fixed order above.

Timing
------

Each receiver shows the forwarder every word as it enters the receiver's
register, a word cycle ahead. The frame of send slot ``d`` leaves the
forwarder with word 0 in word phase 2 of crossing ``d``, and the transmitter
starts every frame, ``IDLE`` included, at that phase.

===========================================================  ==========
Step, for a frame received in slot ``r`` and sent at once     ns
===========================================================  ==========
first bit of the station frame at the nominal phase           0
word 0 at the receiver's register input                      33.3
decision registered                                          41.7
word 0 taken by the serializer on the left word clock        50.0
first bit at the neighbor link output pins                   70.8
===========================================================  ==========

The neighbor outputs are in bank 6 with the station inputs, so the serializers
run on the left clocks. They take word 0 from the OR of the forwarder's
selected words at the rising edge that ends its word cycle, a whole word period
after the decision is registered.

The serializer takes 5 edge-clock periods (20.8 ns) from the word-clock edge
that takes a word to its first bit. The ODDRX2F loads a word on every second
edge-clock edge, so the delay is 4 or 5 periods depending on the parity at
which its reset ends, and the transmitters of this design start on the parity
that gives 5. The simulation model of the cell shows this, and the figure is
assumed for the device. The top-level test ``forwarder_lag`` measures it.
Every serializer is reset only while its side's divider is, and leaves reset
two word edges after the divider starts, so it keeps its parity through link
resets and takes the same one after every clock restart.

Edge deadline
-------------

A frame sent at once reaches the neighbor in slot ``r+3``, whatever the cable
within the limit below. The deadline is set by the neighbor receiver, which
delivers a frame in slot ``r+3`` when its first bit arrives between 10.6 ns
before and 13.0 ns after that slot's nominal phase (see `Input phase window`_),
75.0 ns after the station frame's first bit.

=============================================================  ==========  ====================
Step                                                           ns          Source
=============================================================  ==========  ====================
first bit at this board's neighbor output pins                 70.8        design and cell model
cable                                                          up to 15.0  assumed
crossing phase of the neighbor board against this one          ±1.0        assumed
first bit at the neighbor's pins, latest                       86.8
neighbor receiver, latest first bit for slot ``r+3``           88.0        design
margin                                                         1.2
first bit at the neighbor's pins, earliest                     69.8
neighbor receiver, earliest first bit for slot ``r+3``         64.4        design
=============================================================  ==========  ====================

The neighbor's deserializer, CRC check and hand-over then file the frame in
slot ``r+3`` as for any received frame. A cable of more than 16.2 ns, less the
phase difference, moves the frame to slot ``r+4``, and the edge rule is then no
longer exact.

Ownership follows from this. An edge station-2 segment labelled ``L`` and
received in slot ``r`` is filed by the neighbor in slot ``r+3`` and read into
the ownership window of pass ``X`` when ``r+3 <= X+W+2``, that is for the
passes ``r-W+1`` to ``L``. Its own board reads it into the windows of the same
passes, because it skips the bypass of its arrival slot. Both boards therefore
use it in exactly the same passes, and one of age ``W`` in none.

The neighbor's slots per label follow as well. The frames labelled ``L``
arrive in slot ``L+3`` at the earliest, since no frame carrying ``L`` is
received before slot ``L``, and are accepted until slot ``L+W+2``. A frame
with a wrong label can arrive earlier, but the neighbor builder drops every
frame younger than 3 as early, so the bound holds for any label. At one frame
per slot that is at most ``W`` frames, so a neighbor builder holds ``W``
segments per label and never overflows. Of them at most ``W-1`` arrive by the
main window's deadline in slot ``L+W+1``.

Segments of stations 1, 3 and 4 can still miss the neighbor's main window: a
frame of age ``a`` sent at once arrives at age ``a+3``, so only ages up to
``W-2`` reach it, and a frame that the forwarder holds or drops arrives later or
not at all. These partners are not part of the ownership rule, but an edge
muon whose owner has no other partner is then reported by no board. The
model states how often (see `Generated traffic`_).

Tables and commits
==================

The road tables, the fit constants and the rank table are written through
staging registers on the register bus. The control domain never writes a core
table directly.

* A road entry or a fit set is staged complete (table, address, data) and the
  ``TABLE_COMMIT`` register is written. The core applies it between two passes.
  Every stage of one pass sees one version of a table. ``COMMIT_STATUS`` then
  holds the label and the crossing count ``CC`` of the first pass that uses the
  new value. The model switches at that pass.
* A rank entry is staged (22-bit address, 18-bit data) and ``RANK_COMMIT`` is
  written. The control domain keeps the staged write until the word domain
  acknowledges it. The write goes to both SRAMs in slot 2 of one crossing (word
  phase 1 of the crossing after), which no read uses, and ``RANK_STATUS`` records the crossing count of the
  first sorter frame whose reads see it. A write that is not acknowledged
  because the word domain was reset is sent again once the domain runs,
  before the sorter output resumes.

The core arms a commit in the filing tick before the P0 tick of a pass ``X``,
which is then the last pass with the old entry. Each copy of a table is written
between the reads of pass ``X`` and pass ``X+1``. With P0 of pass ``X`` in tick
``2X``, the edges are the following (a half tick is a falling edge).

==========================  =============  ==========  ===============
Table                       Read by ``X``  Written     Read by ``X+1``
==========================  =============  ==========  ===============
road tables, main copies    ``2X+0.5``     ``2X+1.5``  ``2X+2.5``
road 2-3, ownership copy    ``2X+2.5``     ``2X+3.5``  ``2X+4.5``
fit constants               ``2X+4``       ``2X+5``    ``2X+6``
==========================  =============  ==========  ===============

The ownership copy of 2-3 takes each write of the main 2-3 copies two ticks
later, because it looks up two ticks later, so pass ``X`` reads the old entry
in both and pass ``X+1`` the new one in both. A road write takes port A of its
block RAM at a falling edge whose read no pass uses. A fit set is written at
the edge that ends the P4 tick of pass ``X``, and every fit reads its set only
at the edge that ends a P3 tick, so the write never falls on a read edge, which
would be a collision in the block RAM, and all fits of a pass read one version.

A core reset clears the core's side of a commit but not the staged entry,
which the control domain holds until the core acknowledges it. After the reset
the core arms the commit again and waits for a filing tick in which ``LC`` is
valid. A commit pending across a core reset, or written before ``LC`` is
learned, is therefore armed in the crossing that teaches ``LC`` with label
``L``. Pass ``L-W-1``, whose P0 follows that crossing, is the last with the old
entry, and ``COMMIT_STATUS`` names pass ``L-W`` and its ``CC``.

The rank table, the road tables and the fit constants survive every reset,
``board_reset_n`` included. The road tables and fit sets take their reset
values at configuration.

SRAM ports
==========

Each SRAM is a 4M x 18 NoBL pipelined part clocked by ``clk_word_right``, the
word clock of the side that holds the sorter link. The SRAM clock is that word
clock inverted, so the SRAM takes address, control and write data at the
falling word edge, half a word period after the pad registers launch them. An
access taken at one SRAM clock edge has its data at the second edge after it.
Write data is driven for that edge, and read data is sampled there by an
IDDRX1F at the falling word edge and presented at the next rising edge. A read
slot of a crossing without a pass result at P5, as before the first pass after
a reset, leaves the SRAM deselected (CE high), because no rank address has been
formed for it.

Each crossing has three slots per SRAM. Slot ``s`` of crossing ``X`` is
presented in word phase ``(s+2) mod 3``, so slot 0 is presented in phase 2 of
``X`` and slots 1 and 2 in phases 0 and 1 of ``X+1``. A request leaves the pad
registers at the edge that ends its phase, and the SRAM takes it in the middle
of the next phase.

=======  ===========  ====================  ====================
Slot     Word phase   SRAM A                SRAM B
=======  ===========  ====================  ====================
0        2            rank read, cand. 0    rank read, cand. 1
1        0 (next)     rank read, cand. 2    idle
2        1 (next)     table write           table write
=======  ===========  ====================  ====================

A write never drives the bus while read data is on it, because NoBL parts take
write data two cycles after the address and return read data at the same
distance. The write of crossing ``X`` has its data cycle in word phase 1 of
``X+2``, and the SRAM takes the data at the falling edge in the middle of it.
The data drivers turn on at the rising edge that starts that phase, after the
SRAM has released the read data of slot 1, and turn off from a falling-edge
register at the edge where the SRAM takes the data. The SRAM starts driving the
slot-0 read of ``X+1`` ``T_LZ`` after that edge.

A right link reset releases the data drivers through the rising-edge register,
from the first rising edge that samples the reset, which is also the edge at
which the pad registers deselect the SRAM. OE follows two edges later, so the
reads issued before the reset still return their data. The falling-edge register follows
the drive request alone, so the reset has no half-cycle path to the pads. A
data cycle that is under way when the reset starts ends at its falling edge as
usual.

The core's rank record changes at the start of tick 1 and holds for two ticks.
The falling edge of ``clk_word_right`` in the middle of word phase 2 takes it
8.33 ns later. The slot-0 address goes from that edge through one LUT to the
pad registers, a half-cycle path, and leaves at the end of phase 2. The slot-1
address is taken again at the rising edge that ends phase 2, so it has a whole
word cycle to its pad registers. The rank data of slot 0 reaches the sorter
transmitter's input register at the start of phase 0 of the crossing after
next, which is word 1 of the frame, and that of slot 1 one word later, for
word 2.

Every address, control and data pin of both SRAMs is registered in its I/O
cell on ``clk_word_right``, the data inputs in an IDDRX1F, and the SRAM clock
leaves through an ODDRX1F in its I/O cell. The data output enable is the one
signal that reaches a pad from the fabric: the I/O cell has a single tristate
register, and the turn-on at a rising edge and turn-off at a falling edge need
a register on each edge, which are placed next to the pad. The read registers
of data bits 7 to 17 are removed by synthesis, because only the 7-bit rank is
read. ``flow/iologic_check.py`` checks the packed netlist of both variants and
fails when a pin's register is in the fabric, a pad is read by a fabric cell,
or a pad register runs on another clock.

SRAM interface budget
---------------------

The budget is for the 120 MHz word clock (8.33 ns). Address, control and write
data have half a word period from the launching edge to the SRAM clock edge
that takes them, plus the difference between their output path and that of
the forwarded clock. Read data has one word period from the SRAM clock edge
that launches it to the falling edge that samples it, less the forwarded
clock's output path, the SRAM's clock to output, the return trace and the input
buffer.

=================================================  =============  =========================
Figure                                             ns             Source
=================================================  =============  =========================
ODDRX1F clock to output                            0.74           Trellis
output register clock to output                    1.02           Trellis
LVCMOS33 output buffer                             2.01           Trellis (1.82 to 2.19)
LVCMOS33 tristate buffer, on or off                2.33           Trellis (2.11 to 2.54)
LVCMOS33 input buffer                              0.95           Trellis (0.92 to 0.97)
IDDRX1F setup, hold                                0.31, 0.20     Trellis (rising edge)
fabric register clock to output                    0.36           Trellis (0.33 to 0.40)
DQ turn-on route and LUT, register to buffer       1.03 to 1.67   placed
DQ turn-off route and LUT, register to buffer      1.20 to 1.72   placed
SRAM clock to output (``T_CO_PS``)                 3.0            assumed
SRAM output hold (``T_OH_PS``)                     1.0            assumed
SRAM clock to output on (``T_LZ_PS``)              1.0            assumed
SRAM clock to output off (``T_HZ_PS``)             3.0            assumed
SRAM setup, hold (``T_SU_PS``, ``T_H_PS``)         1.5, 0.5       assumed
board trace, every SRAM line                       0.5            assumed
trace mismatch against the SRAM clock              up to 0.1      assumed
=================================================  =============  =========================

*Trellis* figures are the typical column of speed grade 8 in the Trellis
timing database (``ECP5/timing/speed_8/cells.json``), from which nextpnr takes
its cell delays, with the range of the other columns where it differs. The
database gives the IDDRX1F figures against the rising edge, and we take them for
the falling one. *Placed* routes are those of SRAM A's 18 DQ pins in
``make -C rtl/shell/tests/output placement`` at 396605e, with the release
registers held next to their pads. The SRAM figures are the parameters of
``sim/sram/nobl_sram.v`` and stand for a 4M x 18 NoBL part that is not chosen
yet. A trace of 0.5 ns is about 75 mm.

From the rising word edge, address and control reach the SRAM pins after
3.52 ns and the DQ drivers after 4.22 to 4.86 ns. From the falling word edge,
the SRAM clock rises at its pin after 3.25 ns and the drivers release after
4.39 to 4.91 ns. Read data launched by an SRAM clock edge reaches the IDDRX1F
7.69 ns after the falling word edge of that SRAM edge and holds until 5.69 ns
after the next one.

===  =============================================  ======  =========  ======
No.  Line                                           Needed  Available  Margin
===  =============================================  ======  =========  ======
1    address and control setup at the SRAM          1.5     3.79       2.29
2    address and control hold at the SRAM           0.5     4.34       3.84
3    write data setup at the SRAM                   1.5     2.45       0.95
4    write data hold at the SRAM                    0.5     1.04       0.54
5    drivers on after the SRAM releases (``T_HZ``)  0       2.04       2.04
6    drivers off before the SRAM drives (``T_LZ``)  0       -0.76      -0.76
7    read data setup at the IDDRX1F                 0.31    0.54       0.24
8    read data hold at the IDDRX1F                  0.20    5.59       5.39
===  =============================================  ======  =========  ======

Each available figure takes the worse end of each placed range and 0.1 ns of
trace mismatch. Lines 1 to 6 compare two paths through LVCMOS33 buffers of one
device, so the other Trellis columns move them by at most 0.03 ns. Lines 7 and
8 add the buffers, so with the slow column the read setup margin falls to
0.02 ns, and with the fast column the read hold margin to 5.18 ns.

Line 6 is not met. The drivers release 1.14 to 1.66 ns after the SRAM clock
edge at the SRAM pins, and the SRAM starts driving the next read 1.0 ns after
it, so after every table write each DQ pin of both SRAMs overlaps the slot-0
read data of the next crossing by up to 0.76 ns. The line needs the turn-off
route and LUT at most 0.96 ns, and line 4 needs at least 0.66 ns. nextpnr does
not time these routes, and the release registers are held next to their pads
only in ``make placement``, whose check bounds the routing at 2.0 ns for line 3.
The full flow does not hold them.

``make -C rtl/shell/tests/output sram`` checks the budget in simulation. Its
board model (``sram_test_unit.v``) adds the delays above with the buffers'
typical figures, no mismatch, the longest placed turn-on and the shortest
placed turn-off, and all 18 drivers switch together. The SRAM model's setup and
hold check covers lines 1 to 4, its contention monitor lines 5 and 6, and a
check at the pad line 7. At 229309a the run fails on line 6 with 17 overlaps on
each SRAM. It stays in as a listed miss, and ``make test`` of that folder
counts it as a known miss only while the contention is its one mismatch.
``make sram-bad`` must fail with an SRAM clock in phase with the pad registers
(line 2) and with traces of 0.9 ns (line 7), and it plants its other faults on
a 0.9 ns turn-off route, at which the run passes. Not checked are the trace
mismatch, the Trellis columns other than the typical, each pin's own routes,
line 8 (the I/O cell models sample the pad itself), the difference in clock
insertion between the I/O cells and the release registers, and the IDDRX1F's
latency on the device, which is taken from its cell model.

Register bus
============

SPI mode 0, sampled on ``clk_ctrl``. A transaction starts with chip select
falling and ends with it rising.

==========  ===================================================================
Access      Bits on MOSI, first to last
==========  ===================================================================
Write       command 0x02, address [15:0], data [31:0]
Read        command 0x03, address [15:0], 8 turnaround bits, then 32 data
            bits are returned on MISO, most significant first
==========  ===================================================================

A write takes effect when its last bit is sampled. Any other command or a
transaction of the wrong length is ignored and sets ``STATUS.BUS_ERROR``. An
access to a register whose logic is held in reset is refused: a write is
dropped, a read returns zero, and ``STATUS.REFUSED`` is set.

The register map, the counters and the table windows are listed in
``doc/interface.rst``, and its section "SPI timing" gives the largest SCK
frequency (6.25 MHz) and the timing of MISO.

Clocks and resets
=================

=================  =========  ==============================================
Clock              MHz        Source
=================  =========  ==============================================
``clk_machine``    40         LVDS input, reference when present
``clk_osc``        25         local oscillator
``clk_ctrl``       50         local PLL (VCO 600 MHz)
``clk_local40``    40         local PLL, substitute reference
``clk_edge``       240        link PLL (VCO 480 MHz), ECLKSYNCB per side
``clk_word_*``     120        CLKDIVF of each side's edge clock
``clk_core``       80         link PLL
``clk_cross``      40         link PLL, closes the PLL feedback
=================  =========  ==============================================

The link PLL's feedback runs through ``clk_cross``, so the phase of the
crossing clock is tied to its reference. A register on ``clk_cross`` toggles at
every rising edge, and the core tick strobe comes from that toggle sampled on
``clk_core``, so no clock net drives a data input. The core edge 12.5 ns after
a ``clk_cross`` edge takes the new value and starts tick 1, and the core edge
that coincides with the ``clk_cross`` edge must still take the old one. The
word phase strobes are derived from the core strobe. The transmitters and the
SRAM ports keep their own one-hot copies of the word phase, stepped by the same
two samples of the core strobe, so that each enable of a falling-edge capture
is a register of its own unit. Before the link and core
resets are released, the sequencer runs a start-up check for 32 crossings. It
samples the same toggle on the falling ``clk_core`` edge, 6.25 ns from every
``clk_cross`` edge, and requires each change of that sample to show in the
tick after a tick 0, and tick 0 to come every second tick. A failed check counts a lock retry and runs the PLL
sequence again. Both paths from the toggle are listed with their windows in
``flow/xclock_windows.csv`` (11.5 ns to the rising and 5.25 ns to the falling
core edge). Both CLKDIVF dividers are released from one ``clk_core``
register at tick 0, and a phase detector on each side samples the word clock
against the core strobe. A divider found on the wrong parity is reset again.

Transfers between the edge, word and core domains are strobed. The data is
launched on a fixed phase and held for at least one period of the slower clock
before it is captured. Each such path is listed with its window in
``flow/xclock_windows.csv``, and ``flow/xclock_check.py`` bounds it on the
routed design. The check bounds the worst path of each pair of launching and
capturing clock edges, so transfers with different windows use different
edges. Every record and fit of the core that enters a word domain is held for
two ticks from the start of tick 1 and taken by the falling word edge in the
middle of word phase 2, 8.33 ns later (7.33 ns window). The crossing label
enters the left word domain on the falling edge in the middle of phase 1,
12.5 ns after it changes. The only core-to-word path that ends on a rising word
edge is the word phase toggle, with its 4.17 ns (3.17 ns window). No word-clock
path runs between the two sides of the device in one cycle: each side's
receivers, transmitters and SRAM ports run on that side's clocks, and the spy
buffer takes the right side's frames one word cycle after they are held. ``clk_ctrl`` is asynchronous to the link PLL. Every crossing
into or out of it uses a two-flop synchronizer, a request/acknowledge
handshake, or the spy buffer's dual-clock EBR, which is read only while capture
is stopped. The 48 counters cross as 8-bit Gray codes, each from a register of
the domain that counts it, into a first synchronizer stage that is held while
that domain's reset is requested or seen. A Gray code formed from a binary count
on the way to ``clk_ctrl`` could be sampled while its bits settle and read as a
count that never existed, so ``flow/xclock_check.py`` requires every register of
that first stage to take its data straight from a register of a word or core
clock in the routed netlist (``flow/xclock_captures.csv``). The control reset
marks every source as restarted, so the first step that the register bus adds
after ``board_reset_n`` is taken from zero.

The ``CONFIG`` fields reach their units through copies in the left word domain
(``EDGE_LEFT`` and ``EDGE_RIGHT`` for the forwarder) and the core domain (all
four fields, for the station-2 event builder and the rank address).
Each copy has its own transfer register and request toggle in the control
domain, and loads all of its fields together once the toggle has passed its
two-flop synchronizer. The copy returns the toggle through a two-flop
synchronizer, and the next transfer starts only after that, so the transfer
register stands unchanged while it is taken. A write or the end of a control
reset that comes during a transfer is sent after it, so a copy whose clock is
stopped still ends with the control value.

Reset domains
-------------

=============  ==================================  ============================
Domain         Clears                              Keeps
=============  ==================================  ============================
control        every control register and,         road tables, fit constants,
               through their resets, the link      rank table
               and core domains
link           receivers (realign), forwarder      rank table, staged rank
               queues, SRAM ports, the running     write (sent again), counters
               flag of the transmitters            in the control domain,
               (flagged idle)                      serializers, frame labels
core           event builders, ``LC``, ``CC``,     road tables, fit constants,
               pipeline, cancellation history      configuration
=============  ==================================  ============================

No port accepts a transfer while the logic behind it is in reset. A register
access in the first cycle after a reset ends is served normally.

Each domain reset rises and falls at an edge of its own clock, at a fixed place
in the crossing. The request from the control domain passes two ``clk_core``
flops and is taken at the start of tick 0. Each link reset is taken from that
register by the falling word edge in the middle of word phase 2 and registered
at the start of the next crossing. The core reset follows one crossing after
the link request, so a core unit clears ``LC`` and its records at the start of
tick 0, where they change in operation, and at a resync every transmitter and
the forwarder take their link reset a word cycle before the core stops. Every
unit takes its reset through a register of its own, so all
registers of a domain see the rise and the release at one edge, and the net from
the domain reset to each unit is timed like any other path of its clock. The
register bus counts a domain as held from the request until its reset is seen
released through a two-flop synchronizer in ``clk_ctrl``. The domain resets
are set asynchronously only while their clocks are stopped or can't be trusted:
from a control reset, a lost machine clock or the link PLL reset, and in the
link domains while the dividers are held.

A core reset alone leaves the links aligned and the transmitters running, but
stops the output. The output runs only while no domain is held, ``LC`` is
learned, and after learning the pipeline has had 1,000 ``clk_ctrl`` cycles
(20 µs) to fill with no rank write pending. Until then the sorter and match
links send flagged idle frames and the forwarder flags its ``IDLE`` frames.
Each transmitter takes ``OUTPUT_RUNNING`` through a synchronizer of its own,
so the sorter, match and neighbor links can change their flag up to one
crossing apart. A reset or resync stops the output only once the domain resets
are seen in ``clk_ctrl``, so no transmitter flags a frame before its link
reset has fixed the frame in flight. A resync realigns the receivers through
their link reset alone.

The first ``W+1`` passes after ``LC`` is learned, whose windows reach back
before the crossing that taught it, are marked incomplete, and an incomplete
pass sends an idle frame even while the output runs.

A link reset does not stop the serializers. While a link domain is held, each
of its transmitters (the sorter link on the right side, the match link and both
neighbor links on the left) sends whole flagged idle frames with a valid CRC,
and the kind of a frame is fixed before its word 0 leaves. The sorter and match
frames carry the label of the core's record, or count on by one per crossing
from the last one, and the neighbor ``IDLE`` label counts on from the last
label sent (see `Boundary forwarder`_). The frame in flight when the reset
starts goes out whole, as the model gives it. The SRAM ports stop issuing reads
but finish those already issued, the forwarder applies the reset at its next
decision, and each deserializer enters the reset two word cycles after its
domain, so the last word of a forwarded frame still comes from the pins. The
first frame after the release starts at a frame boundary and is a flagged idle
frame, since the output runs again only after the pipeline fill.

Clock loss and return
---------------------

==========================  ===============================================
Event                       Response
==========================  ===============================================
Machine clock lost          The monitor in ``clk_ctrl`` sees no rising edge
                            of ``clk_machine`` for 16 ``clk_ctrl`` cycles.
                            Link and core go into reset, the link PLL is held
                            in reset, the selector moves to ``clk_local40``
                            in its non-glitchless mode, and the PLL is
                            released. After lock every output sends flagged
                            idle frames.
Machine clock back          After 1 ms of good edges the same sequence moves
                            the selector back. Lock is awaited for 2 ms and
                            the sequence retried if it is not seen. Then the
                            dividers are released and checked, the links
                            realign, ``LC`` is learned and the output
                            resumes at the fixed latency.
Resync command              Link alignment and core restart; tables and
                            configuration stay.
==========================  ===============================================

Loss is judged on missing ``clk_machine`` edges only. The PLL lock drops on
every selector switch and is never taken as clock loss. The selector switches
in its non-glitchless mode while the PLL is held in reset, because a glitchless
selector releases its old input only on an edge of that input, and a stopped
clock gives none.

=====================================  ============  ==========
Step                                   Time          Source
=====================================  ============  ==========
good-edge qualification                1.0 ms        design
PLL lock, including one retry          up to 4.0 ms  assumed
divider release and check              < 0.01 ms     design
tap scan, at most 67,000 crossings     up to 1.7 ms  design
delineation and ``LC`` learning        < 0.01 ms     design
pipeline fill                          0.02 ms       design
total                                  about 6.7 ms  against 50 ms
=====================================  ============  ==========

The PLL lock time is an assumed figure. Two failed locks still leave the total
far inside the 50 ms limit.

Latency
=======

Latency runs from the first bit of the station frame carrying the first
segment labelled ``X`` at its nominal slot to the first bit of the sorter frame
labelled ``X``. Tick 0 is that first bit. Figures marked *assumed* come from
part data that is not measured here.

=============================================================  ======  ======
Stage                                                          A       B
=============================================================  ======  ======
last station second segment (slot ``X+W``) complete at pins    6.0     8.0
neighbor frame of the newest label, two crossings late,        8.0     10.0
complete at the pins
deserialized, CRC checked, handed to the core (tick 1)         11.0    13.0
window loaded with the newest label bypassed (P0)              12.0    14.0
road lookup (P1)                                               13.0    15.0
extrapolation compare, ownership window loaded (P2)            14.0    16.0
partners chosen (P3)                                           15.0    17.0
keys, share and order matrices, ownership compare (P4)         16.0    18.0
cancellation and selection, rank addresses ready, fit          17.0    19.0
products of every track (P5)
fit results of every track (P6)                                18.0    20.0
fitted values of the three sent candidates (P7)                19.0    21.0
slot-0 rank reads presented to the SRAM ports (word phase 2)   17.3    19.3
first bit at the sorter pins, measured in simulation with the  21.67   23.67
assumed serializer (4 to 5 edge periods), deserializer and
SRAM delays
limit                                                          22.0    24.0
=============================================================  ======  ======

The testbench measures the latency of every frame and asserts that it is
identical after every reset and resync. The short tests measure 270.8 ns in
variant A and 295.8 ns in B, 4.2 ns inside each limit.

Pins and banks
==============

The pins are grouped so that each link and its logic stay on one side of the
device and the rank path to the sorter link stays short. The pin table and the
LPF are generated by ``flow/pins.py`` from the Trellis database, which also
checks any LPF against the rules below.

=====  ============  =====  ====  ===================================================
Bank   Side          VCCIO  Used  Use
=====  ============  =====  ====  ===================================================
0      top           3.3    17    SRAM A (16: data 7 to 17, the five static
                                  controls), oscillator
1      top           3.3    32    SRAM A (32: clock and rank bits at the right end,
                                  chip and write enables, address)
2      right, upper  2.5    24    sorter link out (A/B pairs), neighbor links in (C/D)
3      right, lower  3.3    39    SRAM B (34: clock and rank bits at the upper end,
                                  chip and write enables, address, data 7 and 8),
                                  SPI, board reset
4      bottom        3.3    14    SRAM B (14: data 9 to 17, the five static
                                  controls)
6      left, lower   2.5    36    station links in (C/D), neighbor links out (A/B)
7      left, upper   2.5    10    machine clock in, match link out (A/B)
=====  ============  =====  ====  ===================================================

* The neighbor outputs share bank 6 with the station inputs, so the boundary
  forwarder and both neighbor transmitters run on the left clocks.
* The rank bits are SRAM data bits 6 to 0. With the SRAM clock they take the
  eight pins at the right end of bank 1 (SRAM A) and at the upper end of bank 3
  (SRAM B), clock-function pins left out. The sorter link sits between them on
  bank 2, and every rank pin lies within 55 tiles (rows plus columns) of every
  sorter pin. The committed LPF reaches 52.
* The address and the chip and write enables of each SRAM change in every
  slot, so all 24 stay in its rank bank (bank 1 for A, bank 3 for B), next to
  the clock. The five static controls (OE, CKE, ADV/LD and the two byte writes)
  change only with the link reset, and data bits 7 to 17 carry only table
  writes, so they come last and take the far bank (SRAM B keeps data 7 and 8
  in bank 3). The pin check fails an address bit or enable outside the rank
  bank.
* LVDS outputs need the A pin of an A/B pair, so the 35 pairs put the 16
  outputs on A/B pairs and the data inputs on C/D pairs.
* The package's bottom side has only bank 4 (14 pins) outside the configuration
  bank, and a 4M x 18 SRAM port needs 48 pins. SRAM B therefore fills bank 4 and
  takes 34 pins of bank 3.

=========  ==============================================================
Group      Pins
=========  ==============================================================
LVDS       35 pairs, 70 pins: station in 12, neighbor in 6, neighbor out
           6, sorter out 6, match out 4, machine clock 1
SRAM       2 x 48: address 22, data 18, clock, ADV/LD, WE, CE, OE, CKE,
           two byte writes
other      oscillator 1, reset 1, SPI 4
=========  ==============================================================

The design uses 172 pins. The requirements give about 185 of 259, and the
difference of 13 pins is in the SRAM ports, which here need no sleep, mode or
second chip-enable pins.

Floorplan
=========

The core is placed inside one rectangle, columns 6 to 120 and rows 4 to 81 of
the device grid, and the shell in the ring of tiles around it
(``flow/lock_regions.csv``). The plan's rectangle, columns 10 to 116 and rows 6
to 79, holds 58,208 LUT sites. B's core now takes 49,604 of them (85 %), and the
static placer did not converge there, so the rectangle was widened to 66,240
LUT sites (75 %). The ring keeps 17,400 LUT sites and 55 block RAMs for the
shell, which uses 9,928 and 47. The shell is placed once, with the core of variant
B, and every build of either variant keeps each shell cell on that site.

The shell is synthesized as its own netlist, ``mtf_top`` with ``mtf_core`` as a
black box behind the core interface, and each shell unit is mapped on its own.
No shell cell name therefore depends on the core. The core is synthesized per
variant, and ``flow/join_netlists.py`` joins the two netlists for nextpnr.
``make -f flow/flow.mk shell-place`` places B and writes the lock record, which
holds the site of every shell cell. ``pnr-locked`` and ``place-locked`` write
the record back into a variant's shell netlist and build on it. The cells are
held as follows.

=============================================  ==================================
Cells                                          Held by
=============================================  ==================================
LUT, flip-flop, block RAM, PLL, clock divider  ``BEL`` attribute, which nextpnr
and edge clock cells                           binds before placement
carry cells, carry feeds, distributed RAM      ``SHELL_LOCK`` attribute or the
                                               record, bound by
                                               ``flow/shell_lock_place.py``
I/O buffers and I/O logic                      the LPF
global buffers (DCCA), edge clock buffers      not held, compared only
=============================================  ==================================

A ``BEL`` attribute on a carry cell or a distributed RAM cannot be used,
because nextpnr copies it onto every cell that the packer splits it into and
then stops on the second binding. A shell cell is held only where its type, its
parameters and the cells driving its inputs match the record, and a carry chain
only as a whole. nextpnr pairs each LUT with whichever of its flip-flops it
meets first, so on the joined netlist a flip-flop keeps the direct input from
its LUT only where the record has that pair, and every other flip-flop next to
a held cell takes its data through general routing. The constant drivers that
nextpnr makes are shared with the core and stay free.

``make -f flow/flow.mk shell-lock-check VARIANT=A`` compares the routed site of
every recorded cell with the record and fails on any move. It also counts the
recorded cells that the variant lacks, the shell cells that the record lacks and
the recorded cells that changed in the variant and were therefore placed free.

No shell unit takes the variant as a parameter. The core drives a constant
output ``variant_b``, from which the register bus forms the identification
code, the boundary forwarder enables its held frames and the output
transmitter sends match data. The shell netlist is therefore the same for A
and B, and ``make -f flow/flow.mk shell-compare`` fails on any cell, parameter
or connection that differs between the two. The shell synthesis removes the
variant from the core instance before the hierarchy is elaborated, because
yosys numbers its internal names differently for each variant's core and then
maps some shell units differently. ``flow/test_shell_lock.sh`` runs the whole
flow on a stand-in top in CI and must see a planted move and planted netlist
differences fail.

Figures that disagree
=====================

* The requirements give 126 block RAMs and about 51,200 LUTs for variant B.
  These are estimates. Units are sized by their function and the achieved
  figures are reported in ``runs/``.
* The unit list has nine fits of 600 LUTs, 2 block RAMs and 10 multipliers
  each, 90 multipliers and 18 block RAMs in all. One fit per track gives 12
  fits in variant B and 120 multipliers. The plan's revision counts about 24
  block RAMs for them, two per fit. A fit reads a constant set of 144 bits in
  one tick and a DP16KD reads at most 36 bits, so each fit takes 144 / 36 = 4
  block RAMs and the fits of B take 12 x 4 = 48. Two per fit would need 72
  bits from each.
* The plan's latency table reaches the first sorter bit at 20.4 ticks in
  variant A. The ownership window adds one crossing for station-2 neighbor
  segments, and the cancellation then needs one tick of its own, so the first
  bit moves to 21.0 ticks against the limit of 22.

Verification
============

The C++ model in ``model/`` implements this specification bit for bit and is
the reference for every output frame. It is built as the static library
``libmtfmodel.a``, which a Verilator testbench links, and as three programs.

======================  =======================================================
Program                 Use
======================  =======================================================
``mtf_model``           ``mtf_model case.frames -o case.expected [--stats
                        stats.md]`` writes the expected frames of a case and,
                        with ``--stats``, its efficiency and counters
``mtf_generate``        writes generated cases and their truth files
``check_formats``       checks the frame layouts and the alignment payloads
======================  =======================================================

``make -C model test`` builds everything and runs the unit tests, the format
checks and every case in ``tests/cases/``. ``make -C model cases`` writes the
committed cases again from their fixed seeds, ``make -C model expected``
writes ``tests/cases/*.expected``, and ``make -C model model-stats`` writes
``runs/model-stats.md``. The build folder is given by ``BUILD`` (default
``build/model``).

One model serves both variants, selected at run time. The testbench feeds it
one slot at a time (six received frames, each possibly not aligned), schedules
table commits and resets, and takes the sorter and match frames per crossing,
the forwarder frames per slot and the counters.

Case files
----------

A case is a text file ``tests/cases/<name>.frames`` with one item per line.
Text after ``#`` is a comment. Numbers are decimal unless the table says hex,
and hex values are written without a prefix.

=============================================  ==================================================
Line                                           Meaning
=============================================  ==================================================
``variant A|B``                                variant of the board
``config ETA_REGION <0..15>``                  register value, reset 0
``config SECTOR_PARITY <0|1>``                 register value, reset 0
``config EDGE_LEFT <0..255>``                  register value, reset 16
``config EDGE_RIGHT <0..255>``                 register value, reset 240
``road <pair> <address> <value>``              initial road entry; pair is 12, 13, 23, 24 or 34,
                                               address 0 to 255, value 18-bit hex
``fit <mode> <set>``                           initial fit set of mode 1 to 10, 144-bit hex
``rank <address> <value>``                     initial SRAM word, 22-bit and 18-bit hex
``slot <n> <f1> <f2> <f3> <f4> <fl> <fr>``     frames received in slot ``n`` on station links
                                               1 to 4 and the left and right neighbor links
``commit road <pair> <address> <value> <n>``   new road entry used from pass ``n`` on
``commit fit <mode> <set> <n>``                new fit set used from pass ``n`` on
``commit rank <address> <value> <n>``          new SRAM word used by the sorter frame of
                                               crossing ``n`` on
``reset core <n>``                             core reset at the start of slot ``n``
``resync <n>``                                 resync at the start of slot ``n``
=============================================  ==================================================

Every slot from 0 to the last is present, and ``LC(n) = n mod 16``. As on the
board, the model drops every frame after the start of the case, a reset or a
resync until the station frames of a slot teach ``LC`` (`Crossing label`_),
and it rejects a case whose frames teach a slot any label other than its own. A frame is
the 36-bit frame as sent, word 0 in the high bits, written as 9 hex digits with
its CRC. A frame with a bad CRC is simply a frame whose CRC is wrong. ``x``
marks a link that delivered no frame in that slot because it was not aligned.
Neighbor frames are given in the slot in which this board receives them. An
SRAM address that no ``rank`` line writes holds
``{11'b0, a[6:0] ^ a[13:7] ^ a[20:14] ^ {6'b0, a[21]}}``.

A core reset or a resync clears the event builders, the local counter and the
cancellation history, and the frames of slot ``n`` on are filed again. A
resync also clears the forwarder's held frames. Because the forwarder output near
either event is not part of the expected output (see `Forwarder output`_), the
two give the same expected file.

The model writes ``<name>.expected``. Expected files are regenerated rather
than committed.

=======================================  ===========================================
Line                                     Meaning
=======================================  ===========================================
``sorter <X> <18 hex digits>``           72-bit sorter frame of crossing ``X``
``match <X> <12 hex digits>``            48-bit match frame of crossing ``X``, the
                                         idle pattern in variant A
``ntx L <slot> <9 hex digits>``          frame sent to the left neighbor in the slot
``ntx R <slot> <9 hex digits>``          frame sent to the right neighbor in the slot
``incomplete <X>``                       no data frame is defined for crossing ``X``
=======================================  ===========================================

Crossing ``X`` is decided at the end of slot ``X+W+2`` and is written after the
``ntx`` lines of that slot. Crossings whose last window slot lies beyond the
end of the case get no line.

The generator writes a truth file ``<name>.truth`` beside its cases. It names
the cases of the set (``case <sector> <file>``, one line per written sector)
and lists every muon that touches them as ``muon <id> <true crossing> <charge>
<pT> <φ>`` followed by one ``segment <muon> <sector> <station> <label crossing>
<φ> <bend> <quality> <sent slot> <primary|second>`` line per segment. A sent
slot of -1 means that the station dropped the segment.

Complete crossings
------------------

The model knows exactly what it filed, but a case cannot fix what the board saw
around a reset or a link that was not aligned, nor the history that later
passes inherit from it. A frame is therefore compared only where it cannot
depend on such slots.

* Pass ``P`` is *clean* when slots ``P`` to ``P+W+2`` are in the case, all six
  links delivered a frame in each of them, and no reset or resync lies in
  ``P+1`` to ``P+W+2``. The start of the case counts as a reset at slot 0.
* Pass ``P`` is *defined* when it is clean and either it has no track that
  contains a segment labelled ``P`` (its kept set is then empty whatever came
  before) or each of passes ``P-1`` to ``P-W+1`` is defined or lies before the
  latest reset at or before ``P``.
* Crossing ``X`` is complete in variant A when pass ``X`` is defined, and in
  variant B when passes ``X``, ``X-1`` and ``X-2`` are all defined.

Every other crossing gets an ``incomplete`` line. After a reset at ``n`` the
first complete crossing is ``n`` in A and ``n+2`` in B, and the crossings
``n-W-2`` to ``n-1`` (to ``n+1`` in B) are incomplete. After a slot ``m`` with a
link not aligned, the passes ``m-W-2`` to ``m`` are not clean, and every later
pass with a labelled track stays undefined until ``W-1`` consecutive clean
passes without one (one in A, two in B) end the chain of history. The error
bit's term for a link that was not aligned therefore never shows in a complete
frame. Only a bad CRC-7 sets it there.

Forwarder output
----------------

The forwarder's frame in slot ``s`` depends on the frames received in slot
``s-1``, on its held frames and on the idle flag. An ``ntx`` line is
written for a side in slot ``s`` unless either of these holds.

* ``s`` lies within 16 slots of the start of the case, a reset or a resync
  (``n`` to ``n+15``). The counter is relearned and the output restarts in
  this time, so the idle flag is not fixed. From ``n+16`` on an empty queue
  sends an unflagged ``IDLE``.
* Since the last reset, resync or slot in which a station link was not aligned,
  and after that slot, there have not yet been two consecutive slots in which
  every station link delivered a frame and no frame was copied for that side.
  After such a run no frame is held in the board or in the model.

Generated traffic
-----------------

``mtf_generate`` simulates a ring of three sectors of 4096 φ units each and
writes either the middle sector (single mode) or all three (three-sector mode).
In both modes each neighbor link carries what the adjacent sector's forwarder
sends, received in the send slot plus two, as for a cable within the limit of
`Edge deadline`_, plus the cable lag (0 by default, 1 for a cable beyond that
limit, option ``--cable-lag``). The traffic model is the following.

=========================  ========================================================
Item                       Distribution
=========================  ========================================================
muons                      Poisson per crossing, 0.05 per sector by default
charge and pT              charge ±1, 1/pT uniform from 0.01 to 0.4 per GeV
φ at station s             ``φ1 + D_s q/pT`` with ``D = 0, -120, -260, -400``, plus
                           Gaussian noise of ``1.2 + 12/pT`` units
bend                       ``28 q/pT`` plus Gaussian noise of
                           ``0.5 + 1.2/pT + 0.15 (7 - quality)``, saturated to
                           -16 and 15
quality                    3 to 7, weights 1, 1, 2, 2, 2 for 3, 4, 5, 6, 7
efficiency                 95 % per station
timing                     label of the true crossing with probability 0.9, one
                           crossing later with 0.1 (``--late-fraction``), and
                           optionally one crossing earlier (``--early-fraction``)
second segments            5 % per station, φ within 8 units, quality 1 to 3
noise                      0.02 segments per crossing and station link, any φ and
                           bend, quality 0 to 3
station link               ``SEG1`` for the best segment of the slot's own crossing,
                           others as ``SEG2`` in the next slot that would be
                           ``EMPTY``, oldest label first, dropped after 11 slots
                           (after the sender's 8 with ``--hold-limit 8``)
out of order               with ``--delay-rate``, a segment is held back 1 to 6
                           slots and sent as ``SEG2``
edge muons                 with ``--edge-fraction``, station 2 is placed within 150
                           units of a sector edge
=========================  ========================================================

Roads are three standard deviations of the expected φ difference for the inner
segment's bend and quality, and 99.6 to 100 % of generated muon pairs fall
inside them. The generator writes its road tables, fit constants and a part of
the rank table as ``road``, ``fit`` and ``rank`` lines. Errors are added by
options for bad CRCs, links not aligned, station labels off by an offset,
resets and resyncs, and ``--commits`` adds road, fit and rank commits where the
case's own tracks use them.

The default preamble of 400 ``EMPTY`` slots is shorter than a tap scan, which
takes up to 67,000 crossings (see `Link receiver`_). A testbench that runs the
full scan needs a preamble of that length, and a resync in a case leaves
every link present, so a testbench whose receivers realign after a resync
must mark those slots as not aligned.

``runs/model-stats.md`` holds the efficiencies from seven runs of 200,000
crossings. With the default timing spread, A reports 99.7 % of muons in their
true crossing and B 98.9 %, B losing 0.9 % to the crossing after. With 5 % of
segments one crossing early as well, A drops to 82 % and B holds 97 %.

An edge muon often brings two to four edge segments in one slot, and a
neighbor link carries one. In edge-heavy traffic (``--edge-fraction 0.5``) the
forwarders therefore drop 52 % of the frames they copy in A, and in B hold
22 % for one slot and drop 35 %. About 95 % of the edge muons have a segment
held or dropped, and the statistics count them apart.

* Of the edge muons without a held or dropped segment, none is reported by two
  sectors, except two of 605 in variant A with early segments, whose labels
  spread over three crossings so that the boards see the track in two
  pieces. In the edge-heavy runs 3.3 % (A) and 1.7 % (B) of them are reported
  by none, because a partner in the other sector arrives at age ``a+3`` and
  misses the owner's main window (see `Edge deadline`_), or because an edge
  station-2 segment dropped at age ``W`` leaves the muon with neither station
  2 nor station 3.
* Of the edge muons with a held or dropped segment, 0.6 % (A) and 1.1 % (B) are
  reported by none and 0.4 % by two sectors. Ten of the sixteen reported twice
  in each edge-heavy run have station-2 segments on both sides of the edge (a
  second segment across it), so both boards own a track. The others have
  station-2 and station-3 segments that no 2-3 road joins, so the boards see
  two separate tracks.
* Over all edge muons of the edge-heavy runs, 0.37 % are reported by two
  sectors (0.89 % before the exact edge rule) and 0.77 % (A) and 1.12 % (B) by
  none (0.79 % and 1.14 % before). No neighbor segment overflows its label (18 %
  in B before).
* A cable beyond the limit (``--cable-lag 1``) brings back reports by two
  sectors among the muons without a held or dropped segment (0.55 %).

Decisions
---------

These points are not fixed above, and the model takes them as stated.

* A frame's checks run in this order: alignment, CRC-7, label, frame type,
  station, age, overflow. A label error (station links, ``EMPTY`` and ``SEG1``
  with a good CRC) is counted and the frame goes on. Of the other checks only
  the first that fails is counted.
* Rule 2 of the cancellation compares a track with every earlier track of its
  pass, including tracks that rule 1 removes. A four-station track of crossing
  ``X+1`` found in pass ``X`` thus cancels a two-station track of crossing ``X``
  that shares a segment with it, and reappears in pass ``X+1``.
* In variant B the order of tracks for one crossing is key, then the lower
  offset ``d``, then type 2 before type 3, then the lower anchor index.
* The rank address of a four-station track uses stations 1, 2 and 3.
* An absent candidate sends 12 zero bits on the match link. Variant A sends
  the idle match pattern with the crossing's label for every complete crossing.
* The forwarder classes a frame by its link, copies only frames whose station
  field is the link's own, and copies frames with a bad CRC-7, because it
  decides on word 0.
* A core reset leaves the forwarder's held frames as they are, as the reset
  table says, and a resync clears them.
* The station 2 builder judges an edge segment by the same word-0 test as the
  forwarder, with the ``EDGE_LEFT`` and ``EDGE_RIGHT`` values of the crossing.
* ``IDLE`` frames from the forwarder carry station field 0, bunch-zero marker 0
  and the label of the send slot.
* The sorter and match idle frames are provided by the library but never
  appear in an expected file.

Points found while writing the model
------------------------------------

* The timeout of a label and the write of its last accepted segment fell in
  one tick. The timeout now clears the label one slot later, when every
  segment of it is late (see `Timeout`_).
* The forwarder's first bit leaves 70.8 ns after the station frame's, so the
  neighbor receives it in slot ``r+3``, not ``r+2``. With the station window
  open to age ``W``, a station-2 second segment received at age ``W`` was used
  by its own board and reached the neighbor after its ownership window, and
  0.8 to 0.9 % of edge muons were reported by two boards. The edge rule of
  `Passes and windows`_ removes this.
* A neighbor builder kept two segments per label, and a forwarder queue of
  three entries sent frames up to ``W`` crossings old. In edge-heavy variant B
  traffic 18 % of received neighbor segments overflowed, and 0.8 to 1.1 % of
  edge muons were reported by no board. Only frames that can still reach the
  neighbor's windows are sent now, and a neighbor label has ``W`` slots.
* With the deadline exact, edge muons were still reported by two sectors when
  the station-3 segment carried a later label than the station-2 segment. The
  neighbor's station-3 anchor was claimed in the pass of the station-2 label
  and anchored a track again in the next pass, which on one board rule 3
  cancels. The ownership match is now remembered for ``W-1`` passes (see
  `Assembly`_).
* The tap scan counts frames that pass the CRC-7 and the format check, which
  every legal frame does. A scan that counted matches with the fixed bits of
  ``EMPTY`` and ``IDLE`` frames never aligned a station link whose frames were
  ``EMPTY`` in fewer than a quarter of the crossings.
* The best partner was first chosen by quality, so a track of pass ``X``
  could take a label ``X+1`` segment of the next crossing's muon, and rule 3
  then cancelled that muon's own track. Choosing the lowest index instead
  lowered the unreported edge muons in the generated runs (0.85 % to 0.67 % in
  variant B) and changed the other figures by less than 0.1 %.
* A muon that leaves second segments in two stations can be reported twice,
  in 0.02 to 0.3 % of generated muons. No rule on shared segments can separate
  this from a second muon sharing one segment with a ghost, so it is listed as
  a known issue.
