=========
Interface
=========

This document gives what is seen at the board's ports and registers. The
frame formats and the rules behind each output are in the specification.

Ports
=====

Every port has its pin and I/O standard in ``flow/mtf.lpf``, which
``flow/pins.py`` generates from the Trellis database together with the pin
table ``flow/pin_table.csv``. LVDS ports name their true pin only. The LPF
writes the 2.5 V LVDS standard as ``LVDS``, the name nextpnr accepts.

==================  =====  =====  ==========  ====  ===============================================
Port                Dir    Width  Standard    Bank  Meaning
==================  =====  =====  ==========  ====  ===============================================
``clk_machine_p``   in     1      LVDS        7     40 MHz machine clock
``clk_osc``         in     1      LVCMOS33    0     25 MHz local oscillator
``board_reset_n``   in     1      LVCMOS33    3     control reset, active low
``station_rx_p``    in     12     LVDS        6     station link s (0 to 3) pair p at 3s+p
``neighbor_rx_p``   in     6      LVDS        2     0 to 2 left neighbor, 3 to 5 right
``neighbor_tx_p``   out    6      LVDS        6     same indexing
``sorter_tx_p``     out    6      LVDS        2     sorter link
``match_tx_p``      out    4      LVDS        7     match link, idle frames in variant A
``sram_a_*``        mixed  48     LVCMOS33    0, 1  NoBL SRAM A: clock, address 22, data 18,
                                                    ADV/LD, WE, CE, OE, CKE, byte writes 2;
                                                    clock and data 6 to 0 at the right end of bank 1,
                                                    address, CE and WE in bank 1
``sram_b_*``        mixed  48     LVCMOS33    3, 4  NoBL SRAM B, same set; clock and data 6 to 0
                                                    at the upper end of bank 3, address, CE, WE
                                                    and data 7 and 8 in bank 3
``spi_sclk``        in     1      LVCMOS33    3     register bus clock, mode 0
``spi_cs_n``        in     1      LVCMOS33    3     register bus select
``spi_mosi``        in     1      LVCMOS33    3     register bus data in
``spi_miso``        out    1      LVCMOS33    3     register bus data out
==================  =====  =====  ==========  ====  ===============================================

The SRAM clock is ``clk_word_right`` inverted (120 MHz). Address, control and
write data change after its falling edge and are taken at its rising edge half
a word period later, and read data is sampled at the rising SRAM clock edge
that ends its data cycle. ADV/LD and CKE are held low. OE and the byte writes
are low except during a right link reset. The reset holds the byte writes, CE
and WE high and releases DQ from the first rising edge of ``clk_word_right``
that samples it, and OE from the third, after the reads issued before the reset
have returned their data. The setup, hold and turnaround figures are in the
specification's SRAM interface budget.

Links carry one frame per crossing, three words of 4 bits per pair, most
significant bit first. The forwarded neighbor frame of a station frame leaves
70.8 ns after the station frame's first bit when it is sent at once, and the
neighbor receives it three slots later (specification, Boundary forwarder).
The sorter and match frames of crossing ``X`` leave at a fixed time
after the station frames of slot ``X``, measured by the testbench on every
frame (see the README for the figure).

Registers
=========

The crate controller reaches every register through the SPI bus of the
specification (section "Register bus"). Registers are 32 bits wide and have
16-bit word addresses. Unused bits read 0 and ignore writes, and an address
outside the map reads 0 and ignores writes.

SPI timing
----------

The bus is oversampled by ``clk_ctrl`` through two-flop synchronizers, so the
master must keep to these figures.

==========================================  ==========
Parameter                                   Value
==========================================  ==========
``spi_sclk`` frequency                      6.25 MHz max
``spi_sclk`` high time, low time            80 ns min
``spi_cs_n`` low to first rising edge       80 ns min
last falling edge to ``spi_cs_n`` high      80 ns min
``spi_cs_n`` high between transactions      160 ns min
``spi_miso`` valid after a rising edge      100 ns max
==========================================  ==========

``spi_miso`` changes after the rising edge that samples the bit before, so a
mode 0 master that samples on the rising edge sees each bit for a full period.
It is 0 outside the 32 data bits of a read.

A write takes effect when its 56th bit is sampled. A write with more bits has
already taken effect, and the extra bits set ``STATUS.BUS_ERROR``. A read with
more than 64 bits returns its data and sets ``STATUS.BUS_ERROR``. A shorter
transaction, an unknown command and a select without clocks change nothing
and set ``STATUS.BUS_ERROR``.

Access kinds
------------

======  ===============================================================
Kind    Behaviour
======  ===============================================================
RO      read only, writes are ignored
RW      read and write, reads return the last value written
W1C     sticky bit, set by hardware, cleared by writing 1
WP      write pulse, any write acts once, reads return 0
======  ===============================================================

Refusal and blocking
--------------------

A register whose logic is held in reset belongs to a domain in the tables
below (core, link left, link right). From the cycle in which the sequencer
requests that domain's reset until the release of the domain's own reset has
passed a two-flop synchronizer into ``clk_ctrl``, an access to the register is
refused: a write is dropped, a read returns 0 and ``STATUS.REFUSED`` is set.
The request leads the domain's reset, and an access decided in the first
``clk_ctrl`` cycle after the refusal ends is served, with its transfer
reaching the domain after the domain has left reset. A write to ``CONTROL`` with
``SPY_ARM`` or ``SPY_STOP`` set belongs to link left and is refused as a whole.

An access that the state of its unit does not allow is blocked: it is dropped
(a read returns 0) and ``STATUS.BLOCKED`` is set. This applies to a write to
the table staging registers or ``TABLE_COMMIT`` while a table commit is
pending, a write to the rank staging registers or ``RANK_COMMIT`` while a rank
write is pending, a ``TABLE_COMMIT`` with a reserved ``TABLE_SELECT``, a write to
``CONTROL`` with both ``SPY_ARM`` and ``SPY_STOP`` set, and a read of the spy
window while the spy buffer captures or a spy command is in flight.

Register list
-------------

=============  ===================  ======  ============  ==========  ===========================================
Address        Name                 Kind    Reset         Domain      Content
=============  ===================  ======  ============  ==========  ===========================================
0x0000         ``ID``               RO      0x4D54010A/B  control     [31:16] 0x4D54, [15:8] version 1,
                                                                      [7:0] 0x0A variant A, 0x0B variant B
0x0001         ``CONTROL``          RW/WP   0             control     see below
0x0002         ``STATUS``           RO/W1C  see below     control     see below
0x0003         ``CONFIG``           RW      0x0000F010    control     see below
0x0004         ``COMMIT_STATUS``    RO      0             control     [31:16] CC, [8] valid, [3:0] label of the
                                                                      first pass using the last table commit
0x0005         ``RANK_STATUS``      RO      0             control     [31:16] CC of the first sorter frame whose
                                                                      reads see the last rank write, [8] valid
0x0008         ``CLOCK_LOSSES``     RO      0             control     [15:0] machine clock losses
0x0009         ``CLOCK_RELOCKS``    RO      0             control     [15:0] completed lock sequences
0x000A         ``LOCK_RETRIES``     RO      0             control     [15:0] lock timeouts, failed crossing
                                                                      strobe checks and lock losses while running
0x000B         ``DIVIDER_RETRIES``  RO      0             control     [15:0] divider releases found on the wrong
                                                                      parity
0x0010         ``TABLE_SELECT``     RW      0             control     [2:0] table, see below
0x0011         ``TABLE_ADDRESS``    RW      0             control     [7:0] road entry, or [3:0] fit mode
0x0012-0x0016  ``TABLE_DATA0-4``    RW      0             control     staged entry bits [32n+31:32n], the
                                                                      upper half of ``TABLE_DATA4`` is unused
0x0017         ``TABLE_COMMIT``     WP      none          core        commits the staged entry
0x0018         ``RANK_ADDRESS``     RW      0             control     [21:0] rank table address
0x0019         ``RANK_DATA``        RW      0             control     [17:0] rank table word
0x001A         ``RANK_COMMIT``      WP      none          link right  writes the staged word to both SRAMs
0x0020         ``SPY_CONTROL``      RW      0             control     [10:0] crossings recorded after the trigger
0x0021         ``SPY_STATUS``       RO      0             link left   see below
0x0022         ``SPY_ADDRESS``      RW      0             control     [10:0] entry shown in the spy window
0x0023         ``SPY_LAST_COUNT``   RO      0             link left   [15:0] CC of the crossing whose sorter
                                                                      frame the newest entry holds
0x0040+2k      ``LINK_TAPS``        RO      0             link        link k, pair p tap at [7p+6:7p]
0x0041+2k      ``LINK_ALIGN``       RO      0             link        link k: [31] aligned, pair p rotation at
                                                                      [4p+3:4p]
0x0100+8k+j    counters             RO      0             control     see below
0x0200-0x020C  ``SPY_WINDOW``       RO      none          link left   words 0 to 12 of the selected entry
=============  ===================  ======  ============  ==========  ===========================================

Links 0 to 3 are the station links 1 to 4 and belong to link left. Links 4 and
5 are the left and right neighbor links and belong to link right.

``CONTROL``
^^^^^^^^^^^

====  ====================  ====  ========================================================
Bit   Field                 Kind  Meaning
====  ====================  ====  ========================================================
0     ``RESYNC``            WP    link and core domains reset for 64 cycles, clocks kept
1     ``RESET_LINK_LEFT``   RW    holds the left link domain in reset while set
2     ``RESET_LINK_RIGHT``  RW    holds the right link domain in reset while set
3     ``RESET_CORE``        RW    holds the core domain in reset while set
4     ``FORCE_LOCAL``       RW    runs the link PLL from ``clk_local40``
8     ``SPY_ARM``           WP    clears the spy buffer and starts the capture
9     ``SPY_STOP``          WP    trigger, the capture stops after ``SPY_CONTROL`` crossings
====  ====================  ====  ========================================================

``RESYNC`` acts only while the sequencer runs. A reset held by a ``CONTROL``
bit keeps the sorter output flagged until it is cleared.

While a link domain is held, by a ``CONTROL`` bit or by ``RESYNC``, every
transmitter on its side sends whole flagged idle frames with a valid CRC and
the label of their crossing: the sorter link for link right, and the match
link and both neighbor links for link left. The frame in flight when the reset
starts goes out whole. After the release the first frame starts at a frame
boundary and is a flagged idle frame. A held core domain leaves the links
sending too, flagged while the output does not run, and the neighbor ``IDLE``
labels count on by one per crossing across it.

``STATUS``
^^^^^^^^^^

=======  ======================  ======  ===============================================
Bits     Field                   Kind    Meaning
=======  ======================  ======  ===============================================
0        ``MACHINE_CLOCK``       RO      a ``clk_machine`` edge within 16 cycles
1        ``LINK_PLL_LOCK``       RO      link PLL lock, synchronized
2        ``LOCAL_REFERENCE``     RO      the link PLL runs from ``clk_local40``
3        ``LINKS_ALIGNED``       RO      all six links aligned
4        ``OUTPUT_RUNNING``      RO      the sorter output carries data frames
5        ``COMMIT_PENDING``      RO      a table commit is in progress
6        ``RANK_PENDING``        RO      a rank write is in progress
8        ``REFUSED``             W1C     an access was refused
9        ``BUS_ERROR``           W1C     a transaction had a bad command or length
10       ``BLOCKED``             W1C     an access was blocked
18:16    ``DOMAINS_IN_RESET``    RO      core, link right, link left as the bus sees them
27:24    ``SEQUENCER_STATE``     RO      0 drain, 1 PLL reset, 2 lock wait, 3 crossing
                                         check, 4 divider check, 5 divider retry, 6 run,
                                         7 resync
=======  ======================  ======  ===============================================

A sticky bit set in the cycle in which a write clears it stays set.

``CONFIG``
^^^^^^^^^^

=======  ===================  =======  =============================================
Bits     Field                Reset    Meaning
=======  ===================  =======  =============================================
7:0      ``EDGE_LEFT``        0x10     forwarder left edge, φ[11:4]
15:8     ``EDGE_RIGHT``       0xF0     forwarder right edge, φ[11:4]
19:16    ``ETA_REGION``       0        η field of the rank address
20       ``SECTOR_PARITY``    0        front/rear bit of the rank address
=======  ===================  =======  =============================================

A write reaches the forwarder's copy of the edges in the left word domain
within two control cycles and four word cycles after its last bit is sampled,
and the core's copy of all four fields, which the station-2 event builder and
the rank address read, within two control cycles and four core cycles. Each
copy takes all of its fields at one edge. While the clock of a copy is stopped,
for example before the link PLL first locks, the writes are kept in the control
domain. The copy then takes the last value written, or the reset value after a
control reset, within four control cycles and eight cycles of its own clock
after that clock starts. The copies are not aligned to a crossing. The model defines the frames only for crossings in which they did
not change, so they are written while the output is not running.

Table commits
-------------

=================  =======================  ==============================
``TABLE_SELECT``   Table                    Staged data
=================  =======================  ==============================
0                  road 1-2                 ``TABLE_DATA0`` [17:0] {hi, lo}
1                  road 1-3                 same
2                  road 2-3 and 2-3 own     same
3                  road 2-4                 same
4                  road 3-4                 same
5                  fit constants of a mode  ``TABLE_DATA0-4`` [143:0]
6, 7               reserved, blocked        none
=================  =======================  ==============================

``TABLE_COMMIT`` hands the staged entry to the core, which writes it between
two passes and returns the label and ``CC`` of the first pass that uses it.
The commit completes within a microsecond while passes run. ``COMMIT_PENDING``
stays set until the core has acknowledged and the handshake has closed, and
a core reset in between makes the core apply the entry again after the reset,
at a later pass that ``COMMIT_STATUS`` then reports.

``RANK_COMMIT`` hands the staged word to the right word domain, which writes
both SRAMs in slot 2 of one crossing. A right link reset before the
acknowledge makes the word domain send the write again after the reset, and
the sorter output does not resume while the write is pending.

Counters
--------

Counter j of link k is at 0x0100 + 8k + j. Each is a 32-bit count kept in the
control domain, which wraps and is cleared only by the control reset. Every
count stays through link and core resets and follows its source within about
2 µs. After ``board_reset_n`` every count reads 0 and counts only the events
that follow the release.

Each source is an 8-bit count in the domain of the table below, cleared by that
domain's reset. It crosses to ``clk_ctrl`` as a Gray code held in a register of
its own domain, and the control domain adds the step between two samples to
the 32-bit count. A sample is taken about once per microsecond, so a source
never moves by 256 between two samples at one event per crossing. The forwarder
can drop three frames in one slot, so its drop count is stepped into the Gray
register by one per word cycle.

===  ==================  ============  ===================================
j    Count               Domain        Links
===  ==================  ============  ===================================
0    CRC errors          link          all
1    late segments       core          all
2    early segments      core          all
3    overflow            core          all
4    station errors      core          station links
5    label errors        core          station links
6    realignments        link          all
7    edge late           core          1 (station link 2)
7    forwarder drops     link left     4 left side, 5 right side
===  ==================  ============  ===================================

A count that does not apply to a link reads 0. Edge late counts the edge
station-2 segments dropped at age ``W`` (specification, Acceptance), which are
not counted as late. Forwarder drops counts the frames that the forwarder
copied for that side and never sent.

Spy buffer
----------

The spy buffer records one 408-bit entry per crossing in a ring of 1,536
entries while it captures. ``SPY_ARM`` starts the capture at entry 0, and
``SPY_STOP`` lets ``SPY_CONTROL`` more crossings through before the capture
stops. ``SPY_STOP`` is ignored while the buffer does not capture. A left link
reset stops the capture and keeps the entries, the pointer and the wrap flag.

=======  ===================  ===========================================
Bits     Field                Meaning
=======  ===================  ===========================================
10:0     ``POINTER``          next entry to write, the oldest after a wrap
16       ``CAPTURING``        the capture runs
17       ``STOPPED``          the capture stopped after a trigger or reset
18       ``WRAPPED``          every entry holds a capture
19       ``TRIGGERED``        ``SPY_STOP`` was taken
=======  ===================  ===========================================

The entry before ``POINTER`` is the newest, with ``CC`` in
``SPY_LAST_COUNT``. ``SPY_WINDOW`` word w holds entry bits [32w+31:32w]:

==========  =========================================
Bits        Frame
==========  =========================================
143:0       station links 1 to 4, link s at [36s+35:36s]
215:144     neighbor inputs, left at [179:144]
287:216     sorter frame
335:288     match frame
407:336     neighbor outputs, left at [371:336]
==========  =========================================

Every frame is stored as it was on its link, word 0 in the top bits of its
field. The neighbor outputs are stored whether they carry a forwarded frame or
an ``IDLE`` frame, flagged or not. An entry holds the station and neighbor
frames received in crossing n with the sorter, match and neighbor output frames
that start at the pins in crossing n+2. Its ``CC`` is that of crossing n-W-6, whose sorter frame it holds, on the
count that ``COMMIT_STATUS`` and ``RANK_STATUS`` use.

Requests that meet
------------------

* A core reset requested in the cycle that decides a ``TABLE_COMMIT`` refuses
  it. A core reset requested later leaves the commit pending, and the core
  applies it after the reset.
* A right link reset that starts in the cycle that decides a ``RANK_COMMIT``
  refuses it. One that starts later leaves the write pending, and the word
  domain sends it again after the reset.
* A rank write and a table commit use separate handshakes, and their order is
  free.
* The fields of one ``CONTROL`` write act in the same cycle. A ``RESYNC``
  during a clock sequence is ignored.

Requests on one resource
========================

=================================================  ======================================================
Requests                                           Outcome
=================================================  ======================================================
table commit and a running pass                    The entry is written between two passes. Every stage of
                                                   one pass sees one version of the table, and
                                                   ``COMMIT_STATUS`` names the first pass with the new one.
rank write to SRAM and rank reads                  The write uses word slot 2, which no read uses. A read
                                                   of the address being written sees the old word up to
                                                   the crossing that ``RANK_STATUS`` names and the new one
                                                   from it on.
rank write and table commit                        Separate handshakes, the order is free.
spy capture and spy readout                        The spy window is read only while the capture is
                                                   stopped. A read during capture is blocked and returns 0.
register access and a reset of its domain          Refused from the reset request to its release, served
                                                   from the first cycle after the release.
two writes to ``TABLE_COMMIT`` or ``RANK_COMMIT``  The second is blocked while the first is pending.
=================================================  ======================================================
