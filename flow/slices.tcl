# SLICE REGIONS
# Below the macro row the data flow folds once. The north band runs from the intake at the west pins
# under the history macros, through the RLS engine under the state macros, to the predictor and the
# Gram unit. The lanes lie in the south band, one horizontal strip each, and feed the output units in
# a strip along the east pins. Regions are sized by their units' share of the cell area. The Gram's output
# buffer counts with the lanes, which read it, so the Gram's 35-bit fields do not narrow the RLS engine's
# region. Instance names match with '/' between levels.
set slice_units {
  intake    {u_intake u_history_buffer}
  rls       {u_rls_engine}
  predictor {u_predictor}
  gram      {u_gram}
  lanes     {g_lane u_codebook u_gram/u_output}
  output    {u_selector u_result_out u_cfg_regs}
}
set slice_bands {
  south {lanes}
  north {intake rls predictor gram}
}
set slice_east output
set slice_density 0.3             ;# flop area over the area of its columns
set slice_density_limit 0.32      ;# most flop area over the area of its columns, else the table overflows
set slice_top_gap 6.0             ;# kept free below the macro row for the channel buffers
set slice_margin 1.08             ;# kept free inside each unit strip

# BIT-SLICE REGISTERS
# One table for each sliced unit, its registers in placement order. Every instance that matches gets a
# strip of the unit's region, stacked from the south. A column holds the table's widest register, except
# in the lanes, whose strips are low. There a column holds 77 bits of the full lane or 18 of a pair lane at
# two rows a bit, so the group registers and a pair lane's wider registers run over several columns.
set slice_tables {
  rls {
    unit rls
    instances u_rls_engine
    column_bits 44
    rows 1
    flow east
    registers {
      p11_q p22_q p12_re_q p12_im_q
      w1_re_q w1_im_q w2_re_q w2_im_q
      errpow_q
      x1_re_q x1_im_q x2_re_q x2_im_q
      d_re_q d_im_q
      xprod0_q xprod1_q xprod2_q xprod3_q
      wprod0_q wprod1_q wprod2_q wprod3_q
      hold_a_q hold_b_q
      pi1_re_q pi1_im_q pi2_re_q pi2_im_q
      e_re_q e_im_q
      xpi_acc_q xpi_q
      u_q mant_q expo_q seed_q yw_q
      acc0_q acc1_q acc2_q acc3_q
      qn11_q qn22_q qn12_re_q qn12_im_q
      vn1_re_q vn1_im_q vn2_re_q vn2_im_q
      power_q
    }
  }
  predictor {
    unit predictor
    instances u_predictor
    column_bits 30
    rows 1
    flow east
    registers {
      tap_h1_i tap_h1_q tap_h2_i tap_h2_q
      prod_re0 prod_re1 prod_re2 prod_re3
      prod_im0 prod_im1 prod_im2 prod_im3
      sum_re0 sum_re1 sum_im0 sum_im1
      acc_re acc_im
    }
  }
  gram {
    unit gram
    instances u_gram/u_rows
    column_bits 29
    rows 1
    flow east
    registers {
      op_x0 op_y0 op_x1 op_y1 op_x2 op_y2 op_x3 op_y3
      op_x4 op_y4 op_x5 op_y5 op_x6 op_y6 op_x7 op_y7
      prod0 prod1 prod2 prod3 prod4 prod5 prod6 prod7
      acc0_0 acc0_1 acc0_2 acc0_3 acc1_0 acc1_1 acc1_2 acc1_3
      acc2_0 acc2_1 acc2_2 acc2_3 acc3_0 acc3_1 acc3_2 acc3_3
    }
  }
  lane {
    unit lanes
    instances g_lane*/g_full/u_eval_lane
    column_bits 77
    rows 2
    flow west
    registers {
      group_q matrix_q
      u_form_x/coefficients_q u_form_y/coefficients_q offset_q u_form_x/sum_q u_form_y/sum_q
      m00_q m11_q m22_q m33_q
      m10_re_q m10_im_q m20_re_q m20_im_q m21_re_q m21_im_q
      m30_re_q m30_im_q m31_re_q m31_im_q m32_re_q m32_im_q
      col_pivot_q
      t1_product_q
      u_step_a/x0_q u_step_a/x1_q u_step_a/x2_q
      u_step_a/digits0_q u_step_a/digits1_q u_step_a/digits2_q
      u_step_a/product0_sum_q u_step_a/product0_carry_q u_step_a/product1_sum_q u_step_a/product1_carry_q
      u_step_a/product2_sum_q u_step_a/product2_carry_q
      u_step_a/sum_q
      u_step_b/x0_q u_step_b/x1_q u_step_b/x2_q
      u_step_b/digits0_q u_step_b/digits1_q u_step_b/digits2_q
      u_step_b/product0_sum_q u_step_b/product0_carry_q u_step_b/product1_sum_q u_step_b/product1_carry_q
      u_step_b/product2_sum_q u_step_b/product2_carry_q
      u_step_b/sum_q
      s1_11_q s1_21_re_q s1_21_im_q s1_22_q s1_31_re_q s1_31_im_q s1_32_re_q s1_32_im_q s1_33_q
      s2_22_q s2_33_q s2_32_re_q s2_32_im_q
      s3_33_q
      p1_q p2_q p3_q
      t1_q t2_q t3_q
      u_log/index_q u_log/fraction_q u_log/base_q u_log/step_q
      sum_a_q sum_b_q sum_c_q
      capacity_q
    }
  }
  pair {
    unit lanes
    instances g_lane*/g_pair/u_eval_lane
    column_bits 18
    rows 2
    flow west
    registers {
      group_q matrix_q
      u_form_x/coefficients_q offset_q u_form_x/sum_q
      m00_q m11_q m10_re_q m10_im_q
      col_pivot_q
      t1_product_q
      u_step_a/x_q u_step_a/digits_q
      u_step_a/product_sum_q u_step_a/product_carry_q u_step_a/total_q
      u_step_a/guarded_q
      s1_11_q
      t1_q
      u_log/index_q u_log/fraction_q u_log/base_q u_log/step_q
      sum_a_q sum_b_q
      capacity_q
    }
  }
}

# Flop instance name to {register bit}. The last index is the bit, levels are split by '.' or '/', and
# escapes and the synthesis suffix after '$' are dropped.
proc slice_bit {name} {
  set name [string map {. / \\ ""} [regsub {\$.*} $name ""]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> register bit]} {
    return [list $register $bit]
  }
  list $name 0
}

# {instance {register {bit inst ...} ...} ...} for one table, in the table's order. Registers that the
# netlist lacks are left out and listed in the second element.
proc slice_registers {block table} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match -nocase *DFF* [[$inst getMaster] getName]] &&
        ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [slice_bit [$inst getName]] register bit
    dict lappend found $register $bit $inst
  }
  set instances {}
  foreach register [dict keys $found] {
    foreach entry [dict get $table registers] {
      if {[string match "[dict get $table instances]/$entry" $register]} {
        dict set instances [string range $register 0 end-[expr {[string length $entry] + 1}]] 1
      }
    }
  }
  set slices {}
  set missing {}
  foreach instance [lsort -dictionary [dict keys $instances]] {
    set registers {}
    foreach entry [dict get $table registers] {
      if {[dict exists $found $instance/$entry]} {
        dict set registers $entry [dict get $found $instance/$entry]
      } else {
        lappend missing $instance/$entry
      }
    }
    dict set slices $instance $registers
  }
  if {![dict size $instances]} {
    lappend missing "[dict get $table instances]/*"
  }
  list $slices $missing
}

# LANE BAND
# A lane strip at the density limit holds 98 columns (89 in the compact's 207 um strip), and each register
# of a table starts a column of its own. The full lane needs 86 columns of 77 bits and a pair lane 83 of
# 18 bits, so their strips (44.01 and 12.15 um with the margins and a row for the grid) set the south
# band's height in both outlines, and the north band keeps the rest.
set slice_table_bands {south {lane pair}}
