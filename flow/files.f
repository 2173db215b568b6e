rtl/mtf_top.v
rtl/shell/mtf_clocks.v
rtl/shell/lvds_rx_pair.v
rtl/shell/lvds_tx_pair.v
rtl/shell/sram_pads.v
rtl/shell/clock_sequencer.v
rtl/shell/unit_reset.v
rtl/shell/crossing_strobes.v
rtl/shell/link_receiver.v
rtl/shell/crc7.v
rtl/shell/boundary_forwarder.v
rtl/shell/neighbor_transmitter.v
rtl/shell/output_transmitter.v
rtl/shell/sram_port.v
rtl/shell/register_bus.v
rtl/shell/spy_buffer.v
rtl/core/mtf_core.v
rtl/core/label_vote.v
rtl/core/event_builder.v
rtl/core/table_commit.v
rtl/core/track_finder.v
rtl/core/extrapolation_unit.v
rtl/core/track_builder.v
rtl/core/track_filter.v
rtl/core/track_assembler.v
rtl/core/track_selection.v
rtl/core/track_fit.v
