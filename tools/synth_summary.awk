/^Note: \[FLOW-04[02]\]/ { notes = notes $0 "\n" }

/^=== / { table = 1; next }
table && /Chip area/ { table = 0 }
table && $3 == "cells" { cells = $1; area = $2; next }
table && NF == 3 && $3 ~ /^[A-Za-z]/ {
    if ($3 ~ /_buf_/) buffers += $1
    else if ($3 ~ /_tie/) ties += $1
    else if ($3 ~ /_df/) registers += $1
    else if ($3 ~ /_slgcp_/) gates += $1
    else if ($3 ~ /^RM_/) { macros += $1; macro_area += $2 }
}

/^== / { section = $2; next }
section == "estimate" && /^Path from / { estimate = estimate $0 "\n" }
/^Endpoint / {
    endpoint = $0
    getline
    if (section == "worst" && worst_count++ < 10) worst = worst endpoint "\n    " $0 "\n"
    if (section == "sram" && sram_count++ < 4) sram = sram endpoint "\n    " $0 "\n"
}

END {
    if (cells == "" || worst == "" || estimate == "" || sram == "") {
        print "the log lacks the cell table or a path report" > "/dev/stderr"
        exit 1
    }
    printf "cells, all            %d\n", cells
    printf "cells, logic          %d (buffers and ties aside)\n", cells - buffers - ties
    printf "buffers               %d\n", buffers
    printf "ties                  %d\n", ties
    printf "registers             %d\n", registers
    printf "clock gates           %d\n", gates
    printf "macros                %d\n", macros
    printf "area, all             %.1f um2\n", area
    printf "area, standard cells  %.1f um2\n", area - macro_area
    printf "area, macros          %.1f um2\n", macro_area
    printf "\n%s", notes
    printf "\nlatest paths by the layout estimate, slow corner\n%s", estimate
    printf "\nworst endpoints, slow corner, ideal clocks, before repair\n%s", worst
    printf "\nSRAM reads, slow corner, ideal clocks, before repair\n%s", sram
}
