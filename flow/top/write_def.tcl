# DEF copy of a stage's database, for tools that cannot read it
read_db $::env(LAYOUT_IN)
write_def $::env(LAYOUT_OUT)
