# power by level, unit and cell class from the whole sign-off of both levels, outside CI

POWER_BANK_SIGNOFF ?= $(BUILD)/signoff/xbar_bank
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/xbar
POWER_TABLE ?= $(BUILD)/power/table.rst
POWER_CASES_DIR = $(BUILD)/power/cases

.PHONY: power-table power-table-cases

# fails when an input is missing or unreadable, or a level does not add up to its report
power-table:
	@python3 tests/power_table.py --level xbar_bank=$(POWER_BANK_SIGNOFF) --level xbar=$(POWER_TOP_SIGNOFF) \
	  --command "make power-table" $(POWER_TABLE)

power-table-cases:
	@sh tests/cases/power_bad_table.sh $(POWER_BANK_SIGNOFF) $(POWER_CASES_DIR)
