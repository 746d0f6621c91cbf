RTL_FILES ?= $(addprefix rtl/,fw_pkg.sv fw_clock_gate.sv fw_reset_sync.sv fw_sram_512x64.sv fw_slice.sv \
  fw_req_rx.sv fw_arbiter.sv fw_hash.sv fw_way.sv fw_stash.sv fw_flow_update.sv fw_police.sv fw_relocate.sv \
  fw_age.sv fw_init.sv fw_top_cfg.sv fw_verdict.sv fw_top.sv)
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
BLACKBOXES = fw_slice

# The slice enters as the abstract, timing views and layout of its final layout
SLICE_BUILD = $(BUILD_ROOT)/fw_slice
SLICE_VIEWS = $(SLICE_BUILD)/views
BLOCK_LEFS = $(SLICE_VIEWS)/fw_slice.lef
BLOCK_LIBS_SLOW = $(SLICE_VIEWS)/fw_slice_slow.lib
BLOCK_LIBS_TYP = $(SLICE_VIEWS)/fw_slice_typ.lib
BLOCK_LIBS_FAST = $(SLICE_VIEWS)/fw_slice_fast.lib
BLOCK_GDS = $(SLICE_BUILD)/8_final.gds
ROUTING_LAYERS = Metal2-TopMetal1
IMAGE_RESOLUTION = 3.2

# Sign-off reads the same views
SIGNOFF_VARS = -D slice=$(SLICE_BUILD)

$(SLICE_VIEWS)/%:
	$(MAKE) views LEVEL=fw_slice BUILD=$(SLICE_BUILD)

$(BLOCK_GDS):
	$(MAKE) gds LEVEL=fw_slice BUILD=$(SLICE_BUILD)
