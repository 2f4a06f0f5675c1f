window_stubs.v
released_remap_engine.v
released_remap_lane.v
released_blur_tree.v
released_coef_unit.v
released_curve_select.v
gated_window_gen.v
gated_remap_engine.v
gated_remap_lane.v
gated_blur_tree.v
gated_coef_unit.v
gated_curve_select.v
engine_miter.sv
--top engine_miter
