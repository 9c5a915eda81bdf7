# ECO, last step: the spliced DEF as the database that the flow's final
# report and GDS stream start from

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
