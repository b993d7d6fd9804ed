# rails
set rail_width 0.44

# Metal5, along the rails
set metal5_width 2.2
set metal5_pitch 52.92

# TopMetal1, the block's supply pins
set top_width 5.0
set top_pitch 75.6
set top_offset 13.6
