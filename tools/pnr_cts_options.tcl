# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
lappend cts_options -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW
# A stage of the tree runs no further than CTS_BUFFER_DISTANCE um on one wire.
if {[info exists CTS_BUFFER_DISTANCE]} {
  lappend cts_options -distance_between_buffers $CTS_BUFFER_DISTANCE
}
