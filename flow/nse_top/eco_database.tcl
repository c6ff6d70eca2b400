# SPARE CELL ECO: DATABASE
# The spliced DEF as a database for the flow's final stages.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
