rtl/rmh_sync.sv
rtl/rmh_reset_sync.sv
rtl/rmh_sequencer.sv
rtl/rmh_statistics.sv
rtl/rmh_config_core.sv
rtl/rmh_config_fabric.sv
rtl/rmh_ahb_slave.sv
rtl/rmh_top.sv
