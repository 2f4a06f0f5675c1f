# Drop the slope product's rounding carry from the lane's R2 base
# File: grade_remap_lane.v
s/{13'd0, product_low\[7\]}/14'd0/
