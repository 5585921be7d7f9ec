# a full-width row runs through the north macro row
set site [[lindex [$block getRows] 0] getSite]
set core_box [$block getCoreArea]
set sites [expr {([$core_box xMax] - [$core_box xMin]) / [$site getWidth]}]
odb::dbRow_create $block extra_row $site [$core_box xMin] [expr {[$core_box yMax] - 30 * [$site getHeight]}] \
    R0 HORIZONTAL $sites [$site getWidth]
