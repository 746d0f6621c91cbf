# PARASITICS
# Each corner's file comes from OpenROAD's extraction on the kit's rules, with the wire capacitance
# scaled as sign-off scales it: 12% more at the slow corner and 12% less at the fast one. The router's
# own extraction reads capacitance on fewer nodes, and its timing differed from sign-off's by up to
# 123 ps at the top (run rc-scale-1).
source flow/read_lefs.tcl
read_def $::env(DEF)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_PREFIX)_typ.spef
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $::env(SPEF_PREFIX)_slow.spef

# adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -gndc_factor 0.88 -cc_factor 0.88
write_spef $::env(SPEF_PREFIX)_fast.spef
