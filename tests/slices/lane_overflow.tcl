# A lane slice table that overflows its strip: the full lane's registers at 30 bits a column in place of
# 77 need more columns than the strip's 98 at the flop-density pitch. The slice stage must stop on it
# (make slice-overflow-selftest).
dict set slice_tables lane column_bits 30
