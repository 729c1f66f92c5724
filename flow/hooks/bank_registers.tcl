# Bank registers beside the macro pins

# Move each macro's own registers next to the pin they serve
# The read data has about 1.5 ns left after the macro's clock-to-output, so
# the capture register must sit at the pins, where timing-driven placement
# does not keep it. Each register that serves one macro alone (capture and
# write data) goes to the first rows outside the halo, under its pin, and
# detailed placement legalizes it. Registers that both words share, such as
# the address, stay where global placement put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {20 * $dbu}]

# Remove the buffers that global placement put on the macro pins
# Timing-driven placement buffers the long nets from the pins to where it
# first put the registers. Take them out, because the registers move to the
# pins. Repeat for chains, and never call remove_buffers with an empty list,
# which removes every buffer.
for {set pass 0} {$pass < 4} {incr pass} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                    dict set buffers [$cell getName] 1
                }
            }
        }
    }
    if {![dict size $buffers]} {
        break
    }
    puts "Bank registers: removing [dict size $buffers] buffers on the macro pins"
    remove_buffers {*}[dict keys $buffers]
}

# Find the registers on each macro's pins
set owners {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {$flop eq $inst || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
                continue
            }
            set pin [[$other getMTerm] getName]
            if {[$iterm isOutputSignal] && $pin eq "D"} {
                dict set owners [$flop getName] $inst [list [$iterm getBBox] 0]
            } elseif {[$iterm isInputSignal] && $pin eq "Q"} {
                dict set owners [$flop getName] $inst [list [$iterm getBBox] 1]
            }
        }
    }
}

# Place them under their pins
set moved 0
dict for {name served} $owners {
    if {[dict size $served] != 1} {
        continue
    }
    set flop [$block findInst $name]
    lassign [dict keys $served] macro
    lassign [dict get $served $macro] pin row
    set box [$macro getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]

    # Put capture registers in the first row and write registers in the second
    if {[$macro getOrient] eq "R0"} {
        set y [expr {$core_bottom + (([$box yMin] - $halo - $core_bottom) / $row_height - 1 - $row) * $row_height}]
    } else {
        set y [expr {$core_bottom + ((([$box yMax] + $halo - $core_bottom) + $row_height - 1) / $row_height + $row) * $row_height}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
}
puts "Bank registers: $moved moved beside [llength $macros] macros"
