# Technology, cells and macros

read_lef $tech_lef
foreach tag [dict keys $vt_flavours] {
  read_lef [cell_lef $tag]
}
foreach file $macro_lefs {
  read_lef $file
}

# Read the timing views of one corner
foreach tag [dict keys $vt_flavours] {
  foreach file [cell_libs $tag $library_corner] {
    read_liberty $file
  }
}
foreach file $macro_libs {
  read_liberty $file
}
