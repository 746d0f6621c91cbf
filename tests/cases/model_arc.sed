/^    pin("hdr2_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^ values(/s/^ values("\(-\{0,1\}\)[0-9]*\./ values("\11./
}
