# PNG of the change in metal: the strip around the used spare cluster, with the change's nets
# highlighted
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set channel [open $::env(PICTURE_NETS)]
set nets [lsearch -all -inline -not [split [read -nonewline $channel] \n] {}]
close $channel
set commands {}
foreach net $nets {
  append commands "select -type Net -name {$net} -highlight 0; "
}
append commands "save_image -area {$::env(PICTURE_AREA)} -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)"
gui::show $commands false
