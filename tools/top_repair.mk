# ============================================================================
# top_repair.mk : laypnr repair setting of the top's late stages
# ============================================================================
# Included by flow/mfw_top/config.mk. laypnr's repair weighs the area that it
# adds against the slack that it wins; at the top, whose cells fill well
# under half of its rows, area is cheap, so it may spend more of it.

ifdef TOP_LATE_REPAIR
export PNR_AREA_PER_PERIOD = 20
endif
