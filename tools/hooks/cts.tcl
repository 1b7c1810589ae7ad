# laypnr spends skew on timing unless -max_skew bounds its tree.
lappend cts_options -max_skew $clock_max_skew
