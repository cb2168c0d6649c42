# Five flop levels derivative, before global placement: revision A's APB corner under level 6 and the grade's read
# register bands, then the spare cell groups of the compact derivative's kinds, placed and fixed on a grid set by
# pitch

source [file join [file dirname [info script]] srg_100m_read_regions.tcl]
source [file join [file dirname [info script]] srg_compact_spares.tcl]

# The compact derivative's groups stand about 205 um apart, and a late change reaches only that far with spare
# gates at ss, so no grid step is wider. A grid point more than half a step inside a macro gets no group, and one
# nearer its edge takes the channel beside it, where the pin buffers of the macros' far edges lie.
set spare_pitch 205.0
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set core_height [expr {([$core yMax] - [$core yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set spare_columns [expr {int(ceil($core_width / $spare_pitch))}]
set spare_rows [expr {int(ceil($core_height / $spare_pitch))}]
utl::info FLW 891 [format "Spare grid %d x %d, %.1f x %.1f um apart." $spare_columns $spare_rows \
  [expr {$core_width / $spare_columns}] [expr {$core_height / $spare_rows}]]

place_spare_groups $spare_columns $spare_rows \
  {a21oi_1 a221oi_1 a22o_1 a22oi_1 buf_2 inv_1 inv_2 nand2_1 nor2_1 o21ai_0 o22ai_1 xor2_1} 60
