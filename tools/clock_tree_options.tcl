# clock tree builder options of laypnr for the two-engine derivative
# -load_ratio 1.0 lets the leaves aim at 1.67 times the libraries' slew
# (54 ps at the registers rather than 33 ps), so that a leaf drives up to the
# cluster size and the tree loses a level
set clock_tree_options {-load_ratio 1.0}
