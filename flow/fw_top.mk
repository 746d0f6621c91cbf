RTL_FILES ?= $(addprefix rtl/,fw_pkg.sv fw_clock_gate.sv fw_reset_sync.sv fw_sram_512x64.sv fw_slice.sv \
  fw_req_rx.sv fw_arbiter.sv fw_hash.sv fw_way.sv fw_stash.sv fw_flow_update.sv fw_police.sv fw_relocate.sv \
  fw_age.sv fw_init.sv fw_top_cfg.sv fw_verdict.sv fw_top.sv)
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
BLACKBOXES = fw_slice

# The slice enters as its placed abstract and timing view
SLICE_VIEWS = $(BUILD_ROOT)/fw_slice/views
BLOCK_LEFS = $(SLICE_VIEWS)/fw_slice.lef
BLOCK_LIBS_SLOW = $(SLICE_VIEWS)/fw_slice_slow.lib
ROUTING_LAYERS = Metal2-TopMetal1
IMAGE_RESOLUTION = 3.2

# Sign-off reads the same views
SIGNOFF_VARS = -D slice=$(BUILD_ROOT)/fw_slice

# The tree stage reads the slice's views from after its own tree
SLICE_CTS_VIEWS ?= $(BUILD_ROOT)/fw_slice/cts_views
BLOCK_CTS_LIBS_SLOW = $(SLICE_CTS_VIEWS)/fw_slice_slow.lib
BLOCK_CTS_LIBS_FAST = $(SLICE_CTS_VIEWS)/fw_slice_fast.lib

$(SLICE_CTS_VIEWS)/%:
	$(MAKE) cts-views LEVEL=fw_slice BUILD=$(patsubst %/cts_views,%,$(SLICE_CTS_VIEWS))

$(SLICE_VIEWS)/%:
	$(MAKE) views LEVEL=fw_slice BUILD=$(BUILD_ROOT)/fw_slice
