# A lane slice table that overflows its strip: the lane registers at 30 bits a column in place of 44 need
# more columns than the strip's 99 at the flop-density pitch, as the lane would with each unit's products
# registered once more. The slice stage must stop on it (make slice-overflow-selftest).
dict set slice_tables lane column_bits 30
