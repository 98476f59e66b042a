# Hand-off views of both levels, and the partition's budgets

PART_BUDGETS := constraints/firn_part/budgets.tcl
PART_BUDGETS_TOML := signoff/firn_part.budgets.toml

.PHONY: budgets budgets_check

# The sign-off's port entries are generated from the partition's budget
# table, which its constraints read too. The committed file must equal a
# fresh generation.
budgets:
	tclsh scripts/budgets.tcl toml > $(PART_BUDGETS_TOML)

budgets_check:
	@mkdir -p $(BUILD)/budgets
	tclsh scripts/budgets.tcl toml > $(BUILD)/budgets/firn_part.budgets.toml
	@diff -u $(PART_BUDGETS_TOML) $(BUILD)/budgets/firn_part.budgets.toml || \
	  { echo "$(PART_BUDGETS_TOML) differs from $(PART_BUDGETS): run make budgets"; exit 1; }
