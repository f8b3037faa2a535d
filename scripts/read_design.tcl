# A placed design from a DEF, with the kit's and macros' LEFs, or from a database

proc read_design {path} {
  if {[file extension $path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}
