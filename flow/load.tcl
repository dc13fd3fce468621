# slow and fast corners
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
define_corners slow fast
foreach lib [concat $libs(SS) $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $libs(FF) $macro_libs] {
  read_liberty -corner fast $lib
}
