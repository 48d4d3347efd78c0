# ============================================================================
# formal_compare_r13.mk  Netlist reader of the release 1.3 comparison
# ============================================================================
# Needs FORMAL_REFERENCE from formal_compare.mk.

# $(call formal_r13_read,FOLDER,NAME) reads the sources that FOLDER's own
# design.json lists into NAME.json beside FOLDER, with NAME.log
formal_r13_read = cd $(1) && $(FORMAL_REFERENCE) -o ../$(2).v --json ../$(2).json --findings ../$(2).findings \
                  $$(python3 $(CURDIR)/scripts/design_files.py design.json) > ../$(2).log 2>&1
