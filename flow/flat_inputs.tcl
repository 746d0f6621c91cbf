set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog $::env(OUT).v
estimate_parasitics -placement -spef_file $::env(OUT)_$::env(CORNER).spef
