=================
Simulation models
=================

The testbenches simulate the shell with behavioural models of the ECP5 primitives
that the RTL instantiates and of the external NoBL SRAM. We wrote them for this
project. Each model is one module named after its primitive, with the port list
and parameters of yosys's ECP5 cell library, so the RTL compiles against them
unchanged. They run in Verilator 5.046 with ``--timing`` and in Icarus Verilog 13
with ``-g2012``.

===============================  ===============================================
File                             Contents
===============================  ===============================================
``sim/ecp5/*.v``                 EHXPLLL, DCSC, DCCA, ECLKSYNCB, ECLKBRIDGECS,
                                 CLKDIVF, DELAYF, DELAYG, IDDRX2F, ODDRX2F,
                                 IDDRX1F, ODDRX1F, BB, OFS1P3DX, IFS1P3DX
``sim/ecp5/ecp5_random.vh``      seeded draws, included by EHXPLLL and CLKDIVF
``sim/sram/nobl_sram.v``         4M x 18 pipelined NoBL SRAM bus model
``sim/tests/``                   unit tests of the models, ``checks.vh``,
                                 ``clock_probe.v``, ``mutate.sh``
===============================  ===============================================

Using the models
================

Every model file sets ``timescale 1ps/1ps``. Verilator builds that mix them with
files without a timescale need ``--timescale 1ps/1ps``. The include path must hold
``sim/ecp5`` for ``ecp5_random.vh``.

=============================  =======================================  ========
Plusarg                        Effect                                   Default
=============================  =======================================  ========
``+ecp5_seed=N``               seed of every draw in EHXPLLL and        1
                               CLKDIVF
``+ecp5_pll_lock_ns=N``        PLL lock time in ns                      50000
``+ecp5_bridge_delay_ps=N``    ECLKBRIDGECS delay in ps                 300
``+nobl_sram_check_timing``    SRAM setup and hold checks on            off
=============================  =======================================  ========

Verilator and Icarus draw different values for the same seed. A draw depends only
on the seed, the instance's hierarchical name and how many draws that instance has
made, so adding an instance elsewhere does not change it.

The models raise ``$error`` for faults that the design must not cause (SRAM
contention, a PLL outside its frequency range, CLKFB at the wrong rate). Verilator
stops at the first ``$error`` unless ``+verilator+error+limit+N`` raises the limit.
Unsupported parameter values stop elaboration with ``$fatal``.

Zero-delay conventions
----------------------

* Derived clocks (CLKDIVF, PLL outputs) change by blocking assignment, so flops on
  the source and derived clocks that share an edge both read the values from
  before it.
* IDDRX2F, IDDRX1F and the SRAM take their inputs as they stood before the time
  step of their clock edge. A bit edge that lands exactly on an ECLK edge therefore
  counts as arriving after it, and the SRAM behind the forwarded clock sees the
  address launched on the previous word clock edge, in both simulators alike.
* ODDRX2F and ODDRX1F outputs change in the time step of the ECLK or SCLK edge. A
  testbench must sample them away from those edges.
* Testbench stimulus given with non-blocking assignments from an ``initial`` block
  at a clock edge is ordered differently by Verilator and Icarus. Stimulus should
  change away from the edges. A gearing cell's RST released that way at an SCLK
  edge can be seen at that edge, one ECLK period earlier than a release from a
  register, which changes the cell's latency.

Clock models
============

EHXPLLL
-------

The model measures CLKI and starts its dividers once three periods in a row agree
within 2 ps plus 500 ppm. It then follows every reference edge, so slow drift of
CLKI is tracked, and raises LOCK one lock time (``SIM_LOCK_TIME_NS``, or the
plusarg) after the start. The VCO runs at f(CLKI) x CLKFB_DIV x DIV / CLKI_DIV,
where DIV belongs to the FEEDBK_PATH output, and each output runs at VCO / DIV with
a 50 % duty cycle. An output's phase is CPHASE + FPHASE / 8 VCO periods, counted
from the common start of all output dividers.

The feedback output is phase aligned with CLKI. With an external path (CLKOP to
CLKOS3) CLKFB must return the feedback output at its own rate, and a constant delay
on that path moves the outputs earlier by the same amount. An open CLKFB gives no
lock and a warning.

The output dividers start together, as on the device, but the number of
phase-detector periods that have passed since then is drawn at every start. An
output whose DIV divides CLKFB_DIV x DIV of the feedback output is tied to the
reference and keeps its phase. Any other output lands on one of its possible phases
at random. With CLKI_DIV above 1 the CLKI edge that the loop locks to is drawn as
well. In the shell's link PLL every output is tied. In the local PLL, ``clk_ctrl``
is tied and ``clk_local40`` (DIV 15 against 24) takes one of five phases.

=======================================  ==========================================
Event                                    Response
=======================================  ==========================================
RST high with PLLRST_ENA ENABLED         LOCK falls at once, outputs stop low at
                                         their next falling edge
RST high with PLLRST_ENA DISABLED        ignored, one warning
STDBY high with STDBY_ENABLE ENABLED     as RST
no CLKI edge for 1.5 periods             as RST, measurement restarts with CLKI
CLKI period off by more than tolerance   as RST, then relock (phase jumps included)
runt pulse on CLKI while running         warning, then as a period error
VCO outside 400 to 800 MHz, phase        ``$error`` at every start
detector outside 3.125 to 400 MHz
=======================================  ==========================================

CLKI is taken as jitter free. ENCLKOP to ENCLKOS3, PLLWAKESYNC and the dynamic
phase ports are ignored, INTLOCK equals LOCK, and DPHASE_SOURCE ENABLED, output
trim delays, other output multiplexer settings and FEEDBK_PATH USERCLOCK are
refused.

DCSC
----

{SEL1, SEL0} = 01 selects CLK0 and 10 selects CLK1. Codes 00 and 11 select no
input, and the output rests high in DCSMODE POS and low in NEG. With MODESEL high
the cell is a plain multiplexer that switches at once and rests low on 00 and 11.
With MODESEL low it hands over glitchlessly: the old input is released only on
its own active edge (rising in POS, falling in NEG) and the new input is taken only
on its own next active edge. An old input that has stopped, high or low, therefore
keeps the output stopped for as long as the select stays glitchless, and a PLL
behind it never relocks. Returning MODESEL low keeps the input that is selected at
that moment. DCSMODE CLK0, CLK1, LOW and HIGH are static, and the CLKx_LOW and
CLKx_HIGH modes are refused. The select coding, the idle levels and the MODESEL
polarity are assumed.

Edge clocks
-----------

* ECLKSYNCB takes STOP at each falling edge of ECLKI, so the edge clock stops low and
  restarts with a full high phase. It starts stopped until the first falling edge.
* ECLKBRIDGECS passes the selected input late by an assumed delay, so the right-side
  edge clock lags the left. SEL switches as a multiplexer.
* DCCA takes CE at each falling edge of CLKI and starts enabled, so a DCCA with CE
  tied high, as on the core's strobe and reset lines, passes CLKI from time zero.
* CLKDIVF (DIV "2.0" only) holds CDIVX low during RST. At every release it draws
  whether the first rising output edge comes on the first or the second CLKI rising
  edge after RST falls, so both edge-clock parities occur. Each rising edge of
  ALIGNWD, seen at a CLKI rising edge, suppresses one toggle and slips CDIVX by one
  CLKI period. The testbench can read ``releases`` and ``parity`` in the instance.

I/O models
==========

The bit orders and the pipelines of the gearing cells and of DELAYF follow
Lattice's ECP5 simulation library, and the clocking follows the technical note
*ECP5 and ECP5-5G High-Speed I/O Interface* (generic DDR X2 interfaces).

=============  ================================================================
Cell           Behaviour
=============  ================================================================
ODDRX2F        D0 leaves first, then D1, D2, D3, D0 and D2 in the ECLK high
               phases. The word is taken at an SCLK rising edge and loaded on
               the next load edge (every second ECLK rising edge, from the third
               after RST falls). D0 leaves three ECLK periods after the load,
               which is 4 or 5 ECLK periods after the SCLK edge that took the
               word.
IDDRX2F        Bits are sampled on both ECLK edges. Q0 is the oldest bit and Q3
               the newest. The word register loads on every second ECLK rising
               edge from the third after RST falls, and Q changes at the next
               SCLK rising edge, 2.5 or 3.5 ECLK periods after Q3 was sampled.
               Q0 is then 9 or 11 bit periods older than the last bit sampled.
IDDRX2F        ALIGNWD is taken at ECLK rising edges and acts on its rising
ALIGNWD        edge, two edges later. Each pulse moves the word boundary one bit
               later in the stream. Every second pulse also delays the load by one
               ECLK period, which repeats one word and changes the latency.
ODDRX1F        D0 in the SCLK high phase, D1 in the low phase. A pair taken at
               rising edge E leaves in the two phases after edge E+2.
IDDRX1F        Q0 is sampled at a rising edge and Q1 at the falling edge after
               it, so Q0 is first in time. Both appear at the next rising edge.
DELAYF         Delay of tap x 25 ps, taps 0 to 127, no fixed part. LOADN low
               returns to DEL_VALUE. The tap moves by one when MOVE falls, up for
               DIRECTION 0 and down for 1, and stops at either end. CFLAG is high
               at tap 127 after an upward move and at tap 0 after a downward one.
               Only DEL_MODE USER_DEFINED is modelled.
DELAYG         Fixed delay of DEL_VALUE x 25 ps.
BB             Drives B from I while T is low, O follows B.
OFS1P3DX,      Pad registers with clock enable SP and asynchronous clear CD,
IFS1P3DX       zero after configuration. GSR is ignored.
=============  ================================================================

Which of the two latencies applies depends on how the load edges fall against
SCLK, and that is set by the release of the cell's RST against the CLKDIVF output.
An IDDRX2F whose RST falls from a register on the rising SCLK edge loads on the
SCLK edges and takes 3.5 periods. From a register on the falling edge, as in the
link receivers, it loads between them and takes 2.5.

SRAM model
==========

``nobl_sram`` holds 4M x 18 words in an associative array under Verilator, so only
written words cost memory, and in a full array under Icarus. Unwritten words read
as X. Address and control are taken at a rising clock edge with ``cke_n`` low, and
the data cycle of that access is the second enabled edge after it, for reads and
writes alike, as for any pipelined ZBT part (for example the IDT71V3556 data sheet,
Description). Write data is taken at that edge. Read data is driven so that it is
valid at that edge. An edge with ``cke_n`` high is ignored and the whole pipeline
and the outputs hold. ``adv_ld_n`` high continues a burst of four in linear order
(``LINEAR_BURST`` 0 selects interleaved). Byte writes are sampled with the address:
``bw_n[0]`` covers ``dq[8:0]`` and ``bw_n[1]`` covers ``dq[17:9]``. A read right
behind a write to the same address returns the new data.

==============  =====================  ==========================================
Parameter       Value, all assumed     Meaning
==============  =====================  ==========================================
``T_CO_PS``     3000                   clock to read data valid, after the edge
                                       that follows the access
``T_LZ_PS``     1000                   clock to drivers on, data X until T_CO
``T_OH_PS``     1000                   data held after the capturing edge, then X
``T_HZ_PS``     3000                   clock to drivers off when no read follows
``T_SU_PS``     1500                   input setup, checked only when enabled
``T_H_PS``      500                    input hold, checked only when enabled
==============  =====================  ==========================================

OE is applied without delay. ZZ, MODE and the second and third chip enables are not
modelled.

Contention is counted in ``contention_count`` and raises one ``$error`` per
overlap. An overlap is the SRAM driving while the ``fpga_oe`` input is high, or a
settled bus level that differs from a known bit that the SRAM drives. The first
needs the testbench to connect the FPGA's output enable. The second catches a
driver that the testbench did not flag but misses one that drives the same value.
With the setup and hold checks on, violations go to ``timing_violation_count``.

===============================  ===========================================
Task                             Use
===============================  ===========================================
``load_word(address, data)``     write one word without a bus cycle
``read_word(address, data)``     read one word without a bus cycle
``load_file(name, words)``       load "address data" hex pairs, one per line.
                                 A malformed line stops the simulation.
``dump_file(name, words)``       write every word that holds data, in the
                                 same format, in address order
===============================  ===========================================

Unit tests
==========

``make -C sim/tests`` builds every test with Verilator and Icarus into
``build/simmodels``, runs them, and prints one result line per run. It fails when
any line fails. A run passes only when its log holds the test's PASS line, so a
crash, a ``$fatal`` or the time-out counts as a failure. The PLL tests use a lock
time of 2 us.

==========  ==================================================================
Test        Main checks
==========  ==================================================================
pll         lock one lock time after CLKI starts, output rates and duty, phase
            tie of all link PLL outputs to CLKI, 700 ps external feedback
            route, start phase of the local 40 MHz output over eight relocks,
            CLKI_DIV 2, RST with and without PLLRST_ENA, 80 ppm drift, a phase
            jump, CLKI stopping and returning, open CLKFB
dcsc        glitchless handover in POS and NEG without runts, idle levels,
            old input stopped low and stopped high, multiplexer mode, a PLL
            behind the selector that never relocks after a glitchless switch
            from a stopped clock and relocks with the switch done in reset
clkdivf     both start parities over 16 releases on two dividers, division,
            duty, ALIGNWD slip, ECLKSYNCB stop and restart without runts,
            bridge delay and select, DCCA
gearing     ODDRX2F and IDDRX2F bit order and latency in a loop through
            DELAYF, four ALIGNWD slips, bit edges on the clock edge, 2:1 cells,
            DELAYF taps, ends and CFLAG, DELAYG, pad cells
sram        read latency and output timing, byte write, CKE stall, linear
            bursts, write burst, read behind write, contention through
            ``fpga_oe`` and on the bus, the read-to-write turnaround, timing
            checks, dump and load files
==========  ==================================================================

Each kind of check is also run once on a planted bad input that it must reject,
such as a feedback copy 300 ps late, a plain divide-by-two counter for the parity
spread, or a plain multiplexer for the runt check. These show up as ``caught``
lines in the logs. In addition:

* ``seeds`` runs pll, clkdivf and gearing on seeds 1, 2 and 3 in both simulators.
  Every seed must pass, and the reported start phases and latencies must differ
  between seeds.
* ``bad_input`` feeds ``load_file`` a malformed file and expects the run to stop.
* ``mutants`` runs a test under Icarus against a copy of one model with one planted
  fault (fixed CLKDIVF parity, fixed PLL start, early lock, DCSC without handover,
  reversed IDDRX2F and ODDRX2F words, 30 ps DELAYF taps, wrong SRAM read address,
  blind contention flag). Each run must fail.
* ``lint`` runs Verilator's ``-Wall`` lint on every model, with the waivers listed
  in the makefile.

The last full run gave 61 results, all passing, in about two minutes.

Limits
======

* The DCSC select coding and idle levels, the CLKDIVF ALIGNWD behaviour, the
  ECLKSYNCB stop point, the bridge delay and every SRAM delay are assumptions. None
  has been compared with the device.
* The PLL stops its outputs on a reference phase jump, where the device would slew.
  A design that keeps running through such a jump is not exercised.
* The gearing latencies are those of Lattice's simulation library. The device
  figures are not published in the documents used here.
