# Final database and views

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)

# connect supplies and check the layout
global_connect
check_placement -verbose

# write the views
set base [file rootname $::env(OUTPUT)]
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pg.v
write_db $::env(OUTPUT)
