# ----------------------------------------------------------------------------
# checks.mk
# Own checks of the RTL and of a database's netlist
# ----------------------------------------------------------------------------

CHECK_ODB     ?= $(BUILD)/flow/8_final.odb
CHECK_OUT     ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 600
CHECK_NETLIST := $(CHECK_OUT)/netlist.v

.PHONY: netlist scan-sim four-state netlist-check-faults occ-positions occ-test-netlist reset-check

# The netlist is written again on every run, so it always follows CHECK_ODB
netlist:
	@test -f $(CHECK_ODB) || { echo "netlist: no database $(CHECK_ODB)"; exit 1; }
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_NETLIST)
	@CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$(CHECK_NETLIST) \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 checks/write_netlist.tcl \
	  > $(CHECK_OUT)/netlist.log 2>&1 || { tail -n 20 $(CHECK_OUT)/netlist.log; exit 1; }
	@test -s $(CHECK_NETLIST) || { echo "netlist: $(CHECK_NETLIST) not written"; exit 1; }
	@echo "netlist: $(CHECK_NETLIST) from $(CHECK_ODB)"

scan-sim: netlist
	@set -o pipefail; python3 -u checks/scan_shift.py --netlist $(CHECK_NETLIST) --out $(CHECK_OUT)/scan_shift \
	  --timeout $(CHECK_TIMEOUT) | tee $(CHECK_OUT)/scan_shift.txt

four-state: netlist
	@set -o pipefail; python3 -u checks/four_state.py --netlist $(CHECK_NETLIST) --out $(CHECK_OUT)/four_state \
	  --timeout $(CHECK_TIMEOUT) | tee $(CHECK_OUT)/four_state.txt

netlist-check-faults: netlist
	@set -o pipefail; python3 -u checks/netlist_faults.py --netlist $(CHECK_NETLIST) --out $(CHECK_OUT)/faults \
	  --timeout $(CHECK_TIMEOUT) | tee $(CHECK_OUT)/faults.txt

# ----------------------------------------------------------------------------
# OCCs of the final netlist
# ----------------------------------------------------------------------------

OCC_OUT   := $(CHECK_OUT)/occ
OCC_SPEF  ?= $(basename $(CHECK_ODB)).spef

occ-positions: netlist
	@set -o pipefail; python3 -u checks/occ_positions.py --netlist $(CHECK_NETLIST) --out $(OCC_OUT) \
	  | tee $(CHECK_OUT)/occ_positions.txt

# Delays of the whole database at SS and FF, then both OCCs cut out of the
# netlist and simulated with them, and the fault cases
occ-test-netlist: netlist
	@test -f $(OCC_SPEF) || { echo "occ-test-netlist: no parasitics $(OCC_SPEF)"; exit 1; }
	@mkdir -p $(OCC_OUT)
	@for corner in slow fast; do \
	  rm -f $(OCC_OUT)/$$corner.sdf; \
	  FLOW_OUT=$(dir $(CHECK_ODB)) THREADS=$(THREADS) CORNER=$$corner CHECK_ODB=$(CHECK_ODB) \
	    CHECK_SPEF=$(OCC_SPEF) CHECK_SDF=$(OCC_OUT)/$$corner.sdf \
	    timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS) checks/occ_sdf.tcl \
	    > $(OCC_OUT)/sdf_$$corner.log 2>&1 || { tail -n 20 $(OCC_OUT)/sdf_$$corner.log; exit 1; }; \
	  test -s $(OCC_OUT)/$$corner.sdf || { echo "occ-test-netlist: $(OCC_OUT)/$$corner.sdf not written"; exit 1; }; \
	done
	@set -o pipefail; python3 -u checks/occ_netlist.py --netlist $(CHECK_NETLIST) \
	  --sdf slow=$(OCC_OUT)/slow.sdf fast=$(OCC_OUT)/fast.sdf --out $(OCC_OUT)/netlist --faults \
	  --timeout $(CHECK_TIMEOUT) | tee $(CHECK_OUT)/occ_netlist.txt

# ----------------------------------------------------------------------------
# Reset fan-out of the RTL
# ----------------------------------------------------------------------------

reset-check:
	@mkdir -p $(CHECK_OUT)
	@set -o pipefail; python3 -u checks/reset_fanout.py --design design.json --out $(CHECK_OUT)/reset_fanout \
	  --timeout $(CHECK_TIMEOUT) | tee $(CHECK_OUT)/reset_fanout.txt
