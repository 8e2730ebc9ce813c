# Simulate as tools.mk's simulate does, and write the switching activity of
# every net and array bit below the instance SCOPE to FILE as SAIF: TOP,
# SOURCES, OPTION FILES, FILE, SCOPE. It stands apart from tools.mk, which
# every layout stage hashes among its inputs.
simulate_activity = $(call simulate,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) +vcd_arrays
