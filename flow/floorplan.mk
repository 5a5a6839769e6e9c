# Floorplan sizes of rebec_prs (um, um2)

# Synthesized cell area by region
# The patterns sort named instances into regions, an antenna's channel by the
# index that the first group captures. The rest is the west region.
FP_CHANNEL_CELLS = ^u_buffer\.g_antenna\[([0-3])\]\.
FP_STREET_CELLS = ^u_datapath\.u_passthrough\.s[5-7]_
FP_EAST_CELLS = ^(u_datapath\.u_passthrough\.pt_|u_buffer\.u_drain\.est_)
FP_WEST_CELL_AREA = 7783
FP_CHANNEL_CELL_AREA = 1999
FP_STREET_CELL_AREA = 162
FP_EAST_CELL_AREA = 114
FP_SYNTH_CELL_AREA = 15957

# Targets
# The growth from synthesis to placement is measured on the placed design and
# written here by make placement-growth: scan flops, placement repair and the
# taps, which the region densities count too.
FP_UTILIZATION = 0.63
FP_REGION_DENSITY = 0.55
FP_PLACEMENT_GROWTH = 1.204
FP_ASPECT = 1.5

# Macros, site and margins
FP_BUFFER_WIDTH = 16.72
FP_BUFFER_HEIGHT = 84.0
FP_TABLE_WIDTH = 16.72
FP_TABLE_HEIGHT = 21.6
FP_BUFFER_COUNT = 16
FP_TABLE_COUNT = 3
FP_SITE_WIDTH = 0.054
FP_ROW_HEIGHT = 0.27
FP_HALO = 2.16
FP_DIE_MARGIN = 2.16
FP_MIN_ROW_WIDTH = 14.04

fp_calc = $(if $(strip $(1)),$(shell awk 'BEGIN { printf "%.4f", $(1) }'))
fp_sites = $(if $(strip $(1)),$(call fp_calc, int(($(1)) / $(FP_SITE_WIDTH) + 0.999) * $(FP_SITE_WIDTH)))
fp_rows = $(if $(strip $(1)),$(call fp_calc, int(($(1)) / $(FP_ROW_HEIGHT) + 0.999) * $(FP_ROW_HEIGHT)))

FP_MACRO_AREA := $(call fp_calc, $(FP_BUFFER_COUNT) * $(FP_BUFFER_WIDTH) * $(FP_BUFFER_HEIGHT) + $(FP_TABLE_COUNT) * $(FP_TABLE_WIDTH) * $(FP_TABLE_HEIGHT))
FP_CORE_AREA := $(call fp_calc, ($(FP_SYNTH_CELL_AREA) + $(FP_MACRO_AREA)) / $(FP_UTILIZATION))

# Outline
# The die, margins included, is exactly 1.5:1. Its width lands on the site
# grid only for an even number of rows, so the height is the even row count
# nearest to the core area at that ratio.
FP_CORE_ROWS := $(call fp_calc, 2 * int((sqrt((2 * $(FP_DIE_MARGIN) * ($(FP_ASPECT) - 1)) ^ 2 + 4 * $(FP_ASPECT) * $(FP_CORE_AREA)) - 2 * $(FP_DIE_MARGIN) * ($(FP_ASPECT) - 1)) / (2 * $(FP_ASPECT)) / $(FP_ROW_HEIGHT) / 2 + 0.5))
FP_CORE_HEIGHT := $(call fp_calc, $(FP_CORE_ROWS) * $(FP_ROW_HEIGHT))
FP_CORE_WIDTH := $(call fp_sites, $(FP_ASPECT) * ($(FP_CORE_HEIGHT) + 2 * $(FP_DIE_MARGIN)) - 2 * $(FP_DIE_MARGIN))
FP_STREET_HEIGHT := $(call fp_calc, $(FP_CORE_HEIGHT) - 2 * $(FP_BUFFER_HEIGHT))

FP_WEST_RULE := $(call fp_calc, ($(FP_WEST_CELL_AREA) * $(FP_PLACEMENT_GROWTH) / $(FP_REGION_DENSITY) + $(FP_TABLE_COUNT) * ($(FP_TABLE_WIDTH) + 2 * $(FP_HALO)) * ($(FP_TABLE_HEIGHT) + $(FP_HALO))) / $(FP_CORE_HEIGHT) + $(FP_HALO))
FP_CHANNEL_RULE := $(call fp_calc, $(FP_CHANNEL_CELL_AREA) * $(FP_PLACEMENT_GROWTH) / $(FP_REGION_DENSITY) / $(FP_CORE_HEIGHT) + 2 * $(FP_HALO))
FP_EAST_WIDTH := $(call fp_sites, $(FP_EAST_CELL_AREA) * $(FP_PLACEMENT_GROWTH) / $(FP_REGION_DENSITY) / $(FP_CORE_HEIGHT) + $(FP_HALO) + $(FP_MIN_ROW_WIDTH))
FP_SPARE_WIDTH := $(call fp_calc, $(FP_CORE_WIDTH) - $(FP_WEST_RULE) - 4 * (2 * $(FP_BUFFER_WIDTH) + $(FP_CHANNEL_RULE)) - $(FP_EAST_WIDTH))
FP_CHANNEL_SHARE := $(call fp_calc, $(FP_CHANNEL_RULE) * (1 + $(FP_SPARE_WIDTH) / ($(FP_WEST_RULE) + 4 * $(FP_CHANNEL_RULE))))
FP_CHANNEL_WIDTH := $(call fp_sites, $(FP_CHANNEL_SHARE) > $(FP_MIN_ROW_WIDTH) + 2 * $(FP_HALO) ? $(FP_CHANNEL_SHARE) : $(FP_MIN_ROW_WIDTH) + 2 * $(FP_HALO))
FP_PAIR_PITCH := $(call fp_calc, 2 * $(FP_BUFFER_WIDTH) + $(FP_CHANNEL_WIDTH))
FP_WEST_WIDTH := $(call fp_calc, $(FP_CORE_WIDTH) - 4 * $(FP_PAIR_PITCH) - $(FP_EAST_WIDTH))
FP_STREET_RULE := $(call fp_calc, $(FP_STREET_CELL_AREA) * $(FP_PLACEMENT_GROWTH) / $(FP_REGION_DENSITY) / (8 * $(FP_BUFFER_WIDTH)))

FP_DIE_WIDTH := $(call fp_calc, $(FP_CORE_WIDTH) + 2 * $(FP_DIE_MARGIN))
FP_DIE_HEIGHT := $(call fp_calc, $(FP_CORE_HEIGHT) + 2 * $(FP_DIE_MARGIN))

ifeq ($(shell awk 'BEGIN { print ($(FP_SPARE_WIDTH) < 0) }'),1)
  $(warning the regions have $(FP_SPARE_WIDTH) um of spare width at $(FP_REGION_DENSITY) density and $(FP_PLACEMENT_GROWTH) times the synthesized area, so each is narrowed alike)
endif
ifeq ($(shell awk 'BEGIN { print ($(FP_CHANNEL_WIDTH) - 2 * $(FP_HALO) < $(FP_MIN_ROW_WIDTH)) }'),1)
  $(error a channel of $(FP_CHANNEL_WIDTH) um leaves rows under $(FP_MIN_ROW_WIDTH) um between the halos, which get no taps)
endif
ifeq ($(shell awk 'BEGIN { print ($(FP_STREET_RULE) > $(FP_STREET_HEIGHT)) }'),1)
  $(error the street needs $(FP_STREET_RULE) um of height at $(FP_REGION_DENSITY) density and has $(FP_STREET_HEIGHT) um)
endif
