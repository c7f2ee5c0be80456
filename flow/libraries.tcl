# Liberty at the slow corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
