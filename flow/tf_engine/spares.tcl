# Spare cells for the late change

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find where the chi-square and result logic lies
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach scope $::env(SPARE_SCOPES) {
        if {[string match "${scope}*" $name] && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            break
        }
    }
}
if {[llength $xs] < 20} {
    error "spares: only [llength $xs] placed cells under $::env(SPARE_SCOPES)"
}

# Take the region between the 10th and 90th percentiles
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set left [lindex $xs [expr {$count / 10}]]
set right [lindex $xs [expr {$count * 9 / 10}]]
set bottom [lindex $ys [expr {$count / 10}]]
set top [lindex $ys [expr {$count * 9 / 10}]]

# Spread the clusters over that region
# Each cluster holds a tie cell and one gate of each kind that a comparator and its qualifier need;
# all inputs are tied low and every cell is kept from repair.
set kinds {NAND2x1 NOR2x1 INVx1 INVx1 XNOR2x1 XOR2x1 AOI21x1 OAI21x1 AOI22x1 AO22x1 NAND3x1 BUFx2}
set clusters $::env(SPARE_CLUSTERS)
set columns [expr {int(ceil(sqrt($clusters)))}]
set rows [expr {int(ceil($clusters / double($columns)))}]
set created 0
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set column [expr {$cluster % $columns}]
    set row [expr {$cluster / $columns}]
    set x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
    set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${cluster}_tie"]
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set index 0
    foreach kind $kinds {
        set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] "spare_${cluster}_${index}_$kind"]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $spare setLocation [expr {int($x)}] [expr {int($y)}]
        $spare setPlacementStatus PLACED
        $spare setDoNotTouch 1
        incr index
        incr created
    }
}
puts "spares: $created spare gates in $clusters clusters over ([expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]) - ([expr {$right / double($dbu)}] [expr {$top / double($dbu)}])"
