This is not a netlist.
wau_top final
