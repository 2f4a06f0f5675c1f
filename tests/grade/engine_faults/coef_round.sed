# Drop the blur's rounding carry in the coefficient unit
# File: grade_coef_unit.v
s/blur_sum + blur_carry + blur_round/blur_sum + blur_carry/
