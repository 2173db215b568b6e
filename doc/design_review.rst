=============
Design review
=============

The plan was reviewed against the requirements before any design work. Each
row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Rows 1 to 10 come from the first review, rows
11 to 16 from a second reading of the plan, and rows 17 to 19 are faults we
found while writing the specification. Rows 20 to 24 come from the review of
the revision after the first full-size runs, and rows 25 to 36 from a review of
the revised specification, in which the reviewer had only the requirements, the
plan and the specification and worked cases through them. The status of each
test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An edge muon with stations 1 and 2 in one sector and 3 and 4 in the
       next. Oldest-first forwarding sends station 1 first, station 2 misses
       the neighbor's pass and both boards report the muon. Store-and-forward
       also puts neighbor frames 2.4 to 3 crossings late.
     - serious
     - Cut-through forwarder deciding on word 0, the first bit leaving
       70.8 ns after the station frame's first bit. Station 2 first, then 3, then 1 and 4, oldest label
       first. The model states the residual rate.
     - three-sector runs of ``make -C model model-stats``, testbench
       ``forwarder_lag``
   * - 2
     - Three ranks and the CRC need 29 bits in the last sorter word, which
       holds 24, and the rank read was not hidden, so variant A passed 275 ns.
     - serious
     - Rank addresses from assembler outputs, two ranks in word 1 and the
       slot-1 rank with the CRC in word 2, late rank added to the CRC by an
       XOR matrix.
     - ``model/check_formats``, testbench ``sorter_packing_all_ranks``
   * - 3
     - nextpnr times only same-net clock pairs, so a 6 ns word-to-core path
       passes. CLKDIVF may start on either edge-clock parity after a reset.
     - serious
     - Strobed transfers, a script that bounds every cross-clock path on the
       routed design, divider release from a core register with a phase
       check before the link reset is released.
     - ``flow/xclock_check.py`` planted-path test, testbench
       ``divider_random_parity``
   * - 4
     - The selector switch drops the PLL lock, which was also taken as clock
       loss, so the board looped. Boards learned label offsets from flagged
       idle neighbor frames and waited on each other.
     - serious
     - Loss judged on missing machine clock edges only, lock awaited with
       timeout and retry, neighbor frames filed by their own label, true
       labels forwarded while the sorter output is still flagged.
     - testbenches ``clock_loss_stopped_low`` and
       ``clock_loss_stopped_high``, which also bring the clock back
   * - 5
     - A road entry written from the control clock while the core reads it
       gives undefined data, and a fit set is mixed while it is written word
       by word.
     - serious
     - Complete entries staged on the register bus and committed between two
       passes, with the first pass's label and crossing count reported.
     - testbench ``table_rewrite_spi``, model tests
       ``road_commit_switches_at_the_given_pass`` and
       ``fit_commit_switches_at_the_given_pass``
   * - 6
     - In variant B an assembler holding a two-station track for crossing Y
       and three better tracks for Y+1 kept only the Y+1 tracks, so frame Y
       lost the first.
     - serious
     - Assemblers split by target crossing, selection for Y merges
       assembler 0 of pass Y, 1 of Y-1 and 2 of Y-2.
     - model test ``variant_b_keeps_two_station_track_beside_three_better_tracks_for_the_next_crossing``,
       testbench ``b_two_station_mix``
   * - 7
     - A standard pipelined SRAM drives read data while a write in the shared
       free slot drives the bus.
     - minor
     - NoBL parts, table writes in slot 2 of both SRAMs.
     - SRAM bus model contention count in every testbench run,
       ``sram_write_under_traffic``
   * - 8
     - A 400 MHz local VCO falls below the ECP5 range with a slow oscillator.
     - minor
     - 600 MHz VCO.
     - ``flow/pll_check.py`` at plus and minus 100 ppm, in ``make test``
   * - 9
     - Forwarded frames carry old labels and would skew a learned offset.
     - minor
     - ``LC`` learned from station links only.
     - testbench ``resync_edge_traffic``
   * - 10
     - Plan text: tile grid, right-side edge clock path and region site
       counts.
     - minor
     - Corrected in the plan.
     - none needed
   * - 11
     - A glitchless selector cannot leave a machine clock that has stopped,
       so the link PLL never relocks and no flagged idle is sent.
     - serious
     - The selector switches in non-glitchless mode while the link PLL is
       held in reset. The selector's simulation model needs edges in
       glitchless mode.
     - testbenches ``clock_loss_stopped_low`` and
       ``clock_loss_stopped_high``, ``sim/tests/tb_dcsc.v``
   * - 12
     - Nothing ties the crossing phase to the machine clock. After a relock
       the 40 MHz toggle can start on either core edge and the latency moves
       by 12.5 ns.
     - serious
     - The link PLL's feedback runs through the 40 MHz ``clk_cross``, the
       strobes come from it and are checked before the reset is released.
       Simulation starts every untied divider on a random phase.
     - testbench ``divider_random_parity``
   * - 13
     - Variant B reports one muon in two crossings when one pass finds
       ``{X, X+1, X}`` and ``{X, X+1, X+1}`` sharing two segments and the
       split puts them in different assemblers.
     - serious
     - All cancellations act on the whole pass before the split. Each
       anchor also keeps one best partner per station, so the two tracks
       cannot both come from one anchor.
     - model test
       ``one_muon_with_two_tracks_of_different_crossings_is_reported_once``
   * - 14
     - A late station-2 second segment reaches the neighbor after its pass
       closed, so both boards report the track.
     - serious
     - Ownership window one crossing longer for neighbor station-2
       segments, checked against local station-3 anchors before the
       cancellation. Station segments for pass ``X`` must arrive by slot
       ``X+W``.
     - model test
       ``neighbor_station_two_in_ownership_window_suppresses_local_type_three``
       and the three-sector statistics
   * - 15
     - Empty frames can leave a pair without transitions, so the tap scan
       and rotation search accept any setting.
     - serious
     - Fixed ``EMPTY`` and ``IDLE`` payloads with transitions and a unique
       rotation on every pair, required before alignment is declared.
     - ``model/check_formats``, ``scan_criterion.py`` and the
       ``receiver_align`` cases in ``rtl/shell/tests/link``, testbench
       ``align_empty_frames``
   * - 16
     - A word-domain reset between a rank write's address and its data
       stores zeros in both SRAMs.
     - serious
     - The staged write stays in the control domain until acknowledged and
       is sent again after the reset, before the output resumes.
     - testbench ``rank_write_reset``, ``rtl/shell/tests/output`` SRAM
       port test
   * - 17
     - Trimming each assembler to three before cross-pass cancellation can
       drop a track in favor of one that is cancelled afterwards.
     - serious
     - Every cancellation acts before trimming.
     - model test ``rule_three_cross_pass``, testbench
       ``b_two_station_mix``
   * - 18
     - The plan places the first sorter bit at 20.4 ticks in variant A. With
       the ownership window the cancellation needs a tick of its own.
     - minor
     - Latency rederived at 21.0 ticks in A and 23.0 in B, inside 22 and 24.
     - testbench latency measurement on every frame
   * - 19
     - The requirements give about 185 pins, the port list needs 172.
     - minor
     - The external figure is kept as the budget and the difference
       recorded in the specification.
     - ``flow/pins.py --check``
   * - 20
     - With the receiver's hand-over at tick 10.67 and the core edge at 11.0,
       a choice of three in two ticks registers the slot-0 rank address at
       18.0, the read reaches SRAM A's input register at 20.67 and misses word
       1 (20.0), so the first sorter bit moves to 279.2 ns in A and 304.2 ns
       in B.
     - serious
     - The choice stays in one tick and moves only slot selects and rank
       fields. One fit per track runs ahead of it, and the registered picks
       select the fitted values a tick later.
     - testbench latency on every frame, ``latency_all_ranks_resets``; unit
       timing of ``track_selection`` (``runs/core-units.md``)
   * - 21
     - A forwarded frame cannot reach the neighbor before slot ``r+3``. A
       station-2 second segment received at age ``W`` is used by its own board
       and misses the neighbor's ownership window, so both report the track.
     - serious
     - One deadline for both boards. Station-2 frames are never queued, and
       the station builder drops and counts an edge station-2 segment at age
       ``W``. The model follows.
     - testbenches ``edge_station2_age`` and ``edge_three_sector``, three-sector
       runs of ``make -C model model-stats``
   * - 22
     - With the sorter link on bank 7 and SRAM B on banks 3 and 4, one leg of
       the SRAM B rank path is at least 90 tiles long at 120 MHz.
     - serious
     - Sorter link on the A/B pairs of bank 2, neighbor inputs on its C pins,
       match link on bank 7, rank bits and clocks of both SRAMs at the bank ends
       nearest the sorter pins.
     - ``flow/pins.py --check`` reach rule (at most 55 tiles), routed A
       (``runs/shell-units.md``), ``flow/xclock_check.py``
   * - 23
     - A CRC verdict moved after the builder's tick 0 cannot stop a bad frame
       from taking a slot or teaching a wrong crossing label.
     - serious
     - The verdict stays with the frame.
     - testbenches ``crc_newest_label`` and ``crc_after_resync``
   * - 24
     - Nine fits cannot cover the 12 tracks of a B pass. A trim before the
       cancellation leaves a promoted track without fitted values.
     - serious
     - One fit per track, 12 in B and 8 in A, 120 of the core region's 138
       multiplier sites in B. Trimming only after the cancellation.
     - testbenches ``cancelled_best`` and ``b_held_picks``
   * - 25
     - Rule 3 read as checked at the partner choice would need ``S(X-1)`` one
       tick before it is registered.
     - serious as written, no design change
     - The design checks rule 3 in the P3 tick on the registered choices,
       where ``S(X-1)`` is held. The specification now says so and lists the
       history bit at P4.
     - ``rtl/core/tests`` history case and random passes against the model,
       ``cancelled_best``
   * - 26
     - The 2-3 ownership copy reads its table two ticks after the main copy,
       so a commit between them would give one pass two versions.
     - serious as written, no design change
     - The ownership copy is written two ticks after the main copy, so every
       pass reads one version. Now stated in the specification.
     - ``table_rewrite_spi``, random commits in ``rtl/core/tests``
   * - 27
     - A station frame delivered up to 11.9 ns early gives 282.7 ns in A. At
       the ends of the receive range the alignment choice can change between
       scans, and the crossing label learned from one link one slot late drops
       every other station's segments.
     - serious
     - The specification requires every station pair's first bit between
       4.1 ns early and 13.0 ns late (274.9 ns in A and 299.9 ns in B at the
       early end). A run after the rotation wrap is taken only when no run
       before it has three good settings, so the slot changes at 14.2 ns
       late alone, 1.2 ns outside the window. ``LC`` is taught by a majority
       of at least two station links (``label_vote``), and the model drops
       frames until it is taught. Specification, Link receiver.
     - link unit tests ``receiver_window_early``, ``receiver_window_late``,
       ``receiver_window_late_realign``, ``receiver_window_skewed``,
       ``receiver_window_late_jitter``, ``receiver_window_late_station1``,
       ``receiver_before_wrap`` and ``receiver_after_wrap``; ``label_vote_tb`` in ``rtl/core/tests``
       against the model in all 17^4 cases of four links; model tests
       ``lc_taught_by_a_majority_of_station_links`` and
       ``lc_taught_after_a_reset_by_the_majority_only``; top-level
       ``lc_late_link``, ``lc_single_link`` and ``input_phase_window``, which
       fails at 13.0 ns late because the board changes slot from 10.5 ns
       late (README, known issues)
   * - 28
     - The core strobe read as sampling ``clk_cross`` on its edges.
     - serious as written, no design change
     - The core samples a toggle register of ``clk_cross``, listed with its
       window, and the start-up check samples on the falling core edge. The
       hold of the coincident capture is not bounded (README known issues).
     - ``divider_random_parity``, ``flow/xclock_check.py``
   * - 29
     - SRAM hold and write-data setup at the SRAM pins rest on the relative
       clock-to-output of the pad registers and the forwarded clock, and no
       check covers them.
     - serious
     - The SRAM clock is the word clock inverted, so address, control and
       write data have half a word period at the SRAM whatever the two output
       delays, and read data is sampled by an IDDRX1F at the falling edge. The
       specification's SRAM interface budget gives each line with its sources.
       The drivers' turn-off before the next read is not met (-0.76 ns).
     - ``make -C rtl/shell/tests/output sram`` at the budget's delays (SRAM
       model setup and hold check, contention monitor, read capture check),
       which fails on the turnaround as a listed miss; ``sram-bad`` with the
       clock in phase and with 0.9 ns traces
   * - 30
     - With a neighbor cable longer than 16.2 ns, less the phase between the
       boards, a forwarded frame lands in slot ``r+4`` and both boards can
       report an edge track.
     - serious
     - Not fixed. The cable limit is stated in the specification (Edge
       deadline) and listed in the README's known issues.
     - none
   * - 31
     - In B the forwarder ranked a station-3 ``SEG2`` above station-1 and
       station-4 ``SEG1`` frames, sending a frame that arrives too late and
       dropping one that would have been in time.
     - minor
     - In B the ``SEG2`` arrivals of stations 1, 3 and 4 rank after every
       ``SEG1`` candidate, held frames included, in the order 3, 1, 4
       (specification, Decision). Edge muons reported by none in the b_edge
       run fall from 1.14 % to 1.12 %.
     - ``forwarder_directed_b`` (case at slot 3500) in
       ``rtl/shell/tests/link``, model unit test
       ``forwarder_second_segment_after_every_first``, b_edge run of
       ``make -C model model-stats``
   * - 32
     - Neighbor builders filed frames of ages 0 to 2, which no correct
       forwarder delivers. Through a link label error such a frame removes the
       neighbor's own track and no board reports the muon.
     - minor
     - Neighbor builders drop and count ages 0 to 2 as early, in the RTL and
       the model (specification, Acceptance), so a neighbor label also never
       takes more than its ``W`` segments.
     - ``rtl/core/tests/builder`` cases T2 and T10 and random pulses, which
       catch the planted ``A_neighbor-young_neighbor``; model unit tests
       ``builder_age_table_with_label_wrap`` and
       ``builder_timeout_clears_after_last_read``. The Murphi models do not
       cover the rule: ``builder_messages`` still files neighbor ages 0 to 2,
       and ``builder_pipeline`` sends none.
   * - 33
     - The ownership compare read as using station-3 φ after it was
       overwritten.
     - minor, no design change
     - The local station-3 copy is held through P2 and the unit registers its
       outer φ at P2. Both registers are now in the stage table.
     - ``rtl/core/tests``
   * - 34
     - Three reset cases were not specified: a pending table commit across a
       core reset, outputs during a core-only reset, and a rank write caught by
       a link reset.
     - minor, no design change
     - Stated in the specification (Reset domains) as the design does them.
     - ``reset_core``, ``rank_write_reset``
   * - 35
     - No maximum SPI clock given.
     - minor, no design change
     - ``doc/interface.rst`` (SPI timing) gives 6.25 MHz, and the
       specification points there.
     - ``rtl/shell/tests/ctrl``
   * - 36
     - Figures given twice with different values: the first sorter bit, the
       slot-0 read time, the fit block RAM count.
     - minor
     - Each figure given once. The fits' 48 block RAMs against the plan's
       about 24 are under Figures that disagree.
     - none needed
