include $(PROJECT_ROOT)/flow/agg_part/config.mk
export CORE_UTILIZATION = 70
export MAX_ROUTING_LAYER = M7
export MACRO_HALO = 0
export SCAN_CHAINS = 3
