# Synthesis of the square derivative's top: gatesyn tools/top_synth_sq.tcl SDC OUT_DIR PARTITION_LIB FILES..
# The released script names the released modules, so its reads and link are given the
# derivative's names here and the script itself runs unchanged.
set derivative_names {lychee_dbf lychee_dbf_sq dbf_dish dbf_dish_sq}

proc derivative_words {words} {
  lmap word $words {
    expr {[dict exists $::derivative_names $word] ? [dict get $::derivative_names $word] : $word}
  }
}

rename read_rtl released_read_rtl
proc read_rtl {args} {
  released_read_rtl {*}[derivative_words $args]
}

rename link_design released_link_design
proc link_design {args} {
  released_link_design {*}[derivative_words $args]
}

source [file join [file dirname [info script]] top_synth.tcl]
