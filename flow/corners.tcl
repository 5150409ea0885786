# slow and fast corners, read before the database
# the SRAM views are typical only, so both corners take the same file
suppress_message STA 1140
define_corners slow fast
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib $lib_ss {
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
    read_liberty -corner fast $lib
}
