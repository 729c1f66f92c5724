# Clock gate leaves sized sg13g2_buf_8, an estimate for the clock tree script
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} { continue }
    set out [$inst findITerm X]
    set net [$out getNet]
    if {$net eq "NULL"} { continue }
    set gates 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { incr gates }
    }
    if {$gates > 0} { $inst swapMaster $master; incr count }
}
puts "edit: $count gate leaves resized to sg13g2_buf_8"
