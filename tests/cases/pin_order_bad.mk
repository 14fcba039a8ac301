include $(PROJECT_ROOT)/flow/agg_part/config.mk
export PIN_ORDER_FILES = tests/cases/pin_order_south_swapped.txt
