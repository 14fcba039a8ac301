include $(PROJECT_ROOT)/flow/agg_part/config.mk
export LIMITS_FILE = tests/cases/outline_bad.toml
