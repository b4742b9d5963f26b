# approved cells: restricted views and the netlist check

ifndef CELL_LIST_RULES
CELL_LIST_RULES := 1

PYTHON ?= python3
KIT_DIR ?= build/kit
CELL_MACROS ?= sky130_sram_2kbyte_1rw1r_32x512_8
CELL_CHECK = $(PYTHON) scripts/cell_list.py check $(addprefix --macro ,$(CELL_MACROS))

KIT_LIBS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_DIR)/lib/sky130_fd_sc_hd__$(corner).lib)
KIT_SRAM_LIB = $(KIT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
KIT_LEF = $(KIT_DIR)/lef/sky130_fd_sc_hd.lef

.PHONY: kit check-cells-synth check-cells-final test-cells

kit: $(KIT_DIR)/cells.txt

$(KIT_DIR)/cells.txt: cells/approved.txt scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py kit --list cells/approved.txt --out $(KIT_DIR)

$(KIT_LIBS) $(KIT_SRAM_LIB) $(KIT_LEF): $(KIT_DIR)/cells.txt

# the synthesized netlist may still hold plain flops
check-cells-synth: $(SYNTH_NETLIST)
	$(CELL_CHECK) --pre-scan $(SYNTH_NETLIST)

check-cells-final:
	@test -n "$(FINAL_NETLIST)" || { echo "FINAL_NETLIST is not set"; exit 1; }
	$(CELL_CHECK) $(FINAL_NETLIST)

# passes only when the check refuses exactly the banned instances of the test netlist
test-cells:
	@mkdir -p $(KIT_DIR)/test
	@rm -f $(KIT_DIR)/test/named.txt
	@for mode in synth final; do \
	  flag=; [ $$mode = synth ] && flag=--pre-scan; \
	  $(CELL_CHECK) $$flag tests/cases/cells_banned.v > $(KIT_DIR)/test/$$mode.txt; status=$$?; \
	  cat $(KIT_DIR)/test/$$mode.txt; \
	  [ $$status -eq 1 ] || { echo "cell check on tests/cases/cells_banned.v ($$mode) exited $$status, expected 1"; exit 1; }; \
	  sed -n 's/^[^:]*: [^:]*: \(.*\) ([^)]*): .*/'$$mode' \1/p' $(KIT_DIR)/test/$$mode.txt >> $(KIT_DIR)/test/named.txt; \
	done
	LC_ALL=C sort $(KIT_DIR)/test/named.txt | diff tests/cases/cells_banned.expected -
	@$(PYTHON) scripts/cell_list.py lint --list tests/cases/cells_banned_list.txt 2> $(KIT_DIR)/test/list.txt; status=$$?; \
	  cat $(KIT_DIR)/test/list.txt; \
	  [ $$status -eq 1 ] || { echo "list check exited $$status, expected 1"; exit 1; }; \
	  [ $$(grep -c 'cells_banned_list.txt:' $(KIT_DIR)/test/list.txt) -eq 8 ] || { echo "list check did not name the 8 banned entries"; exit 1; }
	@echo "cell checks refuse the banned test inputs"

endif
