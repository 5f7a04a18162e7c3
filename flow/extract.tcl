# Parasitics of the final layout for the timing checks, written as SPEF.
# The checks read this SPEF instead of the router's own extraction for
# timing, which read 7% more capacitance on signal nets (271 against 253 pF
# on run 6) and put setup at SS 9 ps short of sign-off's.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The platform's via resistances (its setRC.tcl gives them in kOhm), set
# on the technology since no library gives this session units
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
