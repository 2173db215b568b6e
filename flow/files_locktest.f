rtl/shell/sram_pads.v
rtl/flowtest/lock_top.v
rtl/flowtest/lock_core.v
