read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(DESIGN_DB)

# the supply pins are the M5 straps, which the grid made block pins
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
