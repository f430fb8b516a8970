set ::so::ohms [list "M8" "0.5" "V8" "4.0" "M9" "0.5"]
