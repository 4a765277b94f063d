# Deliberately broken constraints: one name matches nothing
source constraints/eoc_partition/func.sdc
set_false_path -from [get_ports no_such_port]
