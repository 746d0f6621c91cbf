RTL_FILES ?= $(addprefix rtl/,fw_pkg.sv fw_clock_gate.sv fw_sram_256x64.sv fw_sram_256x16.sv \
  fw_hdr_rx.sv fw_parser.sv fw_range.sv fw_rule.sv fw_slice_cfg.sv fw_req_tx.sv fw_slice.sv)
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
BLACKBOXES =
ROUTING_LAYERS = Metal2-Metal5
IMAGE_RESOLUTION = 2.0
