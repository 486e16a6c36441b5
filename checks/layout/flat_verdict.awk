BEGIN {
  if (setup_margin == "" || hold_margin == "") {
    print "FLAT ERROR: no setup or hold margin given"
    errors++
  }
}
/^FLAT ERROR/ { errors++; next }
/^FLAT / {
  results++
  if ($4 < setup_margin || $6 < hold_margin || $8 > 0) {
    misses++
    print "MISS: " $2 " setup " $4 " hold " $6 " unannotated " $8
  }
  if (setup == "" || $4 < setup) setup = $4
  if (hold == "" || $6 < hold) hold = $6
}
END {
  if (results + errors < runs) errors += runs - results - errors
  printf "flat timing: %d of %d runs, worst setup %s ns, worst hold %s ns, margins %s / %s ns\n", results, runs, setup, hold, setup_margin, hold_margin
  if (errors > 0 || misses > 0) {
    printf "Flat timing check failed: %d misses, %d runs without a result\n", misses, errors
    exit 1
  }
  print "Flat timing check passed"
}
