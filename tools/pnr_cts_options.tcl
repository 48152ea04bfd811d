# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
lappend cts_options -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW
