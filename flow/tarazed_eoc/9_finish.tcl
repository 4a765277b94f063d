# Top final files

source flow/tarazed_eoc/settings.tcl
load_stage 8_eco

# Write the database, the DEF and the netlist
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
puts "finish: $final_dir/$design.def"

# Stream the layout with the cells', memories' and partitions' own layouts
exec python3 flow/tarazed_eoc/9_stream.py >@ stdout 2>@ stderr
