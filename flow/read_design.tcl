# Settings and libraries

source flow/settings.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
