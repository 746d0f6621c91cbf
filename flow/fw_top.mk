RTL_FILES ?= $(wildcard rtl/*.sv)
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
BLACKBOXES = fw_slice

# The slice enters as its placed abstract and timing view
SLICE_VIEWS = build/fw_slice/views
BLOCK_LEFS = $(SLICE_VIEWS)/fw_slice.lef
BLOCK_LIBS_SLOW = $(SLICE_VIEWS)/fw_slice_slow.lib
ROUTING_LAYERS = Metal2-TopMetal1
IMAGE_RESOLUTION = 2.0

$(SLICE_VIEWS)/%:
	$(MAKE) views LEVEL=fw_slice
