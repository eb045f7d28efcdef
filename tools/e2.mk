# equivalence after the clock tree, where the derivative splits clock gates
# at the bank column; each copy is paired with the gate it was copied from
define run_tree_equivalence
	$(subst $(TOOLS_DIR)/equivalence.yaml,$(TOOLS_DIR)/equivalence_tree.yaml,$(call run_equivalence,$(1),$(2)))
endef
