# Libraries and corners for every OpenROAD stage
source flow/settings.tcl
set_thread_count $::env(THREADS)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
