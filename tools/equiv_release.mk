# Release 1.3's changed partition modules against their release 1.2 versions (commit 9ab1b7e)
EQUIV_RELEASE = $(or $(realpath build),$(error build is missing))/equiv13
EQUIV_RELEASE_OLD = $(EQUIV_RELEASE)/release_1.2
EQUIV_RELEASE_NEW = $(wildcard rtl/common/*.sv) $(wildcard rtl/dish/*.sv)
EQUIV_RELEASE_PROOF = tools/equiv_release
EQUIV_RELEASE_PAIR = $(EQUIV_RELEASE_PROOF)/phase_table_pair.sv $(EQUIV_RELEASE_PROOF)/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
EQUIV_RELEASE_READER = $(EQUIV_RELEASE_PROOF)/reader_pair.sv

# The candidate is synthesized, so that each bank gate is the kit's gate cell, which the
# checker takes as an enable of the flops behind it
PROVE_CHANGE = python3 tools/equiv_release/prove.py --synthesis $(SYNTH_EXE) --checker $(EQUIV_EXE) \
  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Planted faults, each of which the proof must find
STAGING_FAULT = $(filter %/dish_staging_fifo.sv,$(EQUIV_RELEASE_NEW)) '\.enable(\s*)\(push\)' '.enable\1(push_two)'
TABLE_PORT_FAULT = $(filter %/dish_phase_table.sv,$(EQUIV_RELEASE_NEW)) 'memory_write      = take && access_we;' 'memory_write      = macro_write;'
TABLE_WRITE_FAULT = $(filter %/dish_phase_table.sv,$(EQUIV_RELEASE_NEW)) 'row_stale \|\| ' ''
PORT_KNOWN_FAULT = $(filter %/dish_read_port.sv,$(EQUIV_RELEASE_NEW)) '!next_known \|\| ' 'next_known || '
PORT_NEXT_FAULT = $(filter %/dish_read_port.sv,$(EQUIV_RELEASE_NEW)) 'next_address == last_main \+ 32.d2' "next_address == last_main + 32'd1"

.PHONY: equivalence-changes equivalence-release-sources
.PHONY: equivalence-staging-fifo equivalence-write-engine equivalence-ingress
.PHONY: equivalence-phase-table equivalence-phase-table-pair
.PHONY: equivalence-read-port equivalence-reader-pair

equivalence-changes: equivalence-staging-fifo equivalence-write-engine equivalence-ingress
equivalence-changes: equivalence-phase-table equivalence-phase-table-pair
equivalence-changes: equivalence-read-port equivalence-reader-pair

equivalence-release-sources:
	rm -rf $(EQUIV_RELEASE_OLD) && mkdir -p $(EQUIV_RELEASE_OLD)
	git archive 9ab1b7e rtl/common rtl/dish | tar -x -C $(EQUIV_RELEASE_OLD)

# Staging FIFO, write engine and ingress, with the new scan_en held at 0
equivalence-staging-fifo: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/staging_fifo $(EQUIV_RELEASE_PROOF)/staging_fifo.eq.yaml \
	  --top dish_staging_fifo --add-input scan_en \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/staging_fifo_fault $(EQUIV_RELEASE_PROOF)/staging_fifo.eq.yaml \
	  --top dish_staging_fifo --add-input scan_en \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW) --fault $(STAGING_FAULT)

equivalence-write-engine: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/write_engine $(EQUIV_RELEASE_PROOF)/write_engine.eq.yaml \
	  --top dish_write_engine --add-input scan_en \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/write_engine_fault $(EQUIV_RELEASE_PROOF)/write_engine.eq.yaml \
	  --top dish_write_engine --add-input scan_en \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW) --fault $(STAGING_FAULT)

equivalence-ingress: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/ingress $(EQUIV_RELEASE_PROOF)/ingress.eq.yaml \
	  --top dish_ingress --add-input scan_en \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/ingress_fault $(EQUIV_RELEASE_PROOF)/ingress.eq.yaml \
	  --top dish_ingress --add-input scan_en \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW) --fault $(STAGING_FAULT)

# Delay-phase table alone: every output but the macro enable and the row register, which
# takes a skipped read's value from the macro
equivalence-phase-table: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/phase_table $(EQUIV_RELEASE_PROOF)/phase_table.eq.yaml \
	  --top dish_phase_table --parameter TAPS=2 --remove-port memory_enable --remove-port row \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/phase_table_fault $(EQUIV_RELEASE_PROOF)/phase_table.eq.yaml \
	  --top dish_phase_table --parameter TAPS=2 --remove-port memory_enable --remove-port row \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW) --fault $(TABLE_PORT_FAULT)

# Delay-phase table with a model of its macro and the partition's phase: the row register too
equivalence-phase-table-pair: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/phase_table_pair $(EQUIV_RELEASE_PROOF)/phase_table_pair.eq.yaml \
	  --top phase_table_pair --memory-bits 16384 \
	  --reference $(EQUIV_RELEASE_PAIR) $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_PAIR) $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/phase_table_pair_fault $(EQUIV_RELEASE_PROOF)/phase_table_pair.eq.yaml \
	  --top phase_table_pair --memory-bits 16384 \
	  --reference $(EQUIV_RELEASE_PAIR) $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_PAIR) $(EQUIV_RELEASE_NEW) --fault $(TABLE_WRITE_FAULT)

# Read port alone, as polarization 0 uses it: the new next address unknown
equivalence-read-port: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/read_port $(EQUIV_RELEASE_PROOF)/read_port.eq.yaml \
	  --top dish_read_port --parameter TAPS=2 --add-input next_known --add-input next_address:32 \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/read_port_fault $(EQUIV_RELEASE_PROOF)/read_port.eq.yaml \
	  --top dish_read_port --parameter TAPS=2 --add-input next_known --add-input next_address:32 \
	  --reference $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_NEW) --fault $(PORT_KNOWN_FAULT)

# Read side with both buffers' read ports and the top's phase: every output but the read
# enable of polarization 1's buffer
equivalence-reader-pair: equivalence-release-sources
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/reader_pair $(EQUIV_RELEASE_PROOF)/reader_pair.eq.yaml \
	  --top reader_pair --remove-port buffer1_read_en \
	  --reference $(EQUIV_RELEASE_READER) $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_READER) $(EQUIV_RELEASE_NEW)
	$(PROVE_CHANGE) $(EQUIV_RELEASE)/reader_pair_fault $(EQUIV_RELEASE_PROOF)/reader_pair.eq.yaml \
	  --top reader_pair --remove-port buffer1_read_en \
	  --reference $(EQUIV_RELEASE_READER) $(EQUIV_RELEASE_OLD)/rtl/common/*.sv $(EQUIV_RELEASE_OLD)/rtl/dish/*.sv \
	  --candidate $(EQUIV_RELEASE_READER) $(EQUIV_RELEASE_NEW) --fault $(PORT_NEXT_FAULT)
