# records of a table with a header line; lines starting with # are skipped
proc read_csv_records {path} {
  set source [open $path]
  set header {}
  set records {}
  while {[gets $source line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
    } else {
      set record [dict create]
      foreach key $header value $fields {
        dict set record $key $value
      }
      lappend records $record
    }
  }
  close $source
  return $records
}
