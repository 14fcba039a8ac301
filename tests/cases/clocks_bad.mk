include $(PROJECT_ROOT)/flow/agg_part/config.mk
export SDC_FILE = $(PROJECT_ROOT)/tests/cases/clocks_bad.sdc
