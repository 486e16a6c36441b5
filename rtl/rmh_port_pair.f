rtl/rmh_pkg.sv
rtl/rmh_clock_gate.sv
rtl/rmh_sram_2p512x32.sv
rtl/rmh_crc32_step.sv
rtl/rmh_ingress_checker.sv
rtl/rmh_ingress_queue.sv
rtl/rmh_egress_queue.sv
rtl/rmh_egress_framer.sv
rtl/rmh_port_pair.sv
