write_gds -tech $stream_tech -cells [list $cell_gds {*}$macro_gds] $stream_gds
