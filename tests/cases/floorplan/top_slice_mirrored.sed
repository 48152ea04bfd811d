/^ *- u_slice1 xfb_slice /s/ N ;$/ FN ;/
