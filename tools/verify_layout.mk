# Equivalence of each routed netlist with its RTL (laypnr writes the netlist, gatesyn the reference, eqcheck proves)

# LAYOUT_EQUIVALENCE_DB_LEVEL puts another database in place of the level's
# final one.
layout_equivalence_db = $(or $(LAYOUT_EQUIVALENCE_DB_$(1)),build/pnr/$(1)/6_finish.odb)

# $(call layout_equivalence,LEVEL)
define layout_equivalence
build/$(1)/stamps/eqcheck_layout.sha256: FORCE $(call layout_equivalence_db,$(1))
	$$(call content_stamp,$$@,tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py tools/eqcheck/cut_box_scan.py $(call layout_equivalence_db,$(1)) $$($(1)_RTL),$$(GATESYN_VERSION) $$(EQCHECK_VERSION) $$(LAYPNR_VERSION) $$($(1)_CLOCKS) $$($(1)_EQCHECK_KEYS))

build/$(1)/eqcheck_layout/PASS: build/$(1)/stamps/eqcheck_layout.sha256
	rm -rf build/$(1)/eqcheck_layout
	mkdir -p build/$(1)/eqcheck_layout/in
	@echo "netlist of the routed $(1)"
	@DB=$(call layout_equivalence_db,$(1)) OUT=build/$(1)/eqcheck_layout/routed.v \
	  $$(LAYPNR) -no_splash -exit tools/eqcheck/netlist_from_db.tcl > build/$(1)/eqcheck_layout/netlist.log 2>&1 \
	  || { tail -5 build/$(1)/eqcheck_layout/netlist.log; exit 1; }
	@# scan outputs are tied low in the RTL and driven by the chains in the layout
	python3 tools/eqcheck/drop_ports.py build/$(1)/eqcheck_layout/routed.v build/$(1)/eqcheck_layout/in/$(1).v scan_out
	@echo "reference of $(1) without its scan outputs"
	@$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(shell cat build/$(1)/synth/libraries.txt)) \
	  $$(addprefix --blackbox ,$$($(1)_BOXES)) --remove-port scan_out -o build/$(1)/eqcheck_layout/in/ref.v \
	  --findings build/$(1)/eqcheck_layout/in/ref.findings $$($(1)_RTL) > build/$(1)/eqcheck_layout/ref.log 2>&1 \
	  || { tail -20 build/$(1)/eqcheck_layout/ref.log; exit 1; }
	$$(foreach box,$$($(1)_BOXES),python3 tools/eqcheck/cut_box_scan.py $$(box) build/$(1)/eqcheck_layout/in/ref.v && \
	  python3 tools/eqcheck/cut_box_scan.py $$(box) build/$(1)/eqcheck_layout/in/$(1).v &&) true
	@sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$$(shell sed "s/.*/'&'/" build/$(1)/synth/libraries.txt | paste -sd, -)|" \
	    -e "s|@CLOCKS@|$$($(1)_CLOCKS)|" \
	    -e "s|@EXTRA@|$$($(1)_EQCHECK_KEYS)|" \
	    -e "/^hints:/d" \
	    tools/eqcheck/job.yaml.in > build/$(1)/eqcheck_layout/job.yaml
	@# scan_en is held low: the functional mode is compared, and shift is simulated apart
	@echo "constants: {scan_en: 0}" >> build/$(1)/eqcheck_layout/job.yaml
	@echo "equivalence of the routed $(1)"
	@cd "$$$$(realpath build/$(1)/eqcheck_layout)" && $$(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -3 run.log; \
	  if [ $$$$status -ne 0 ]; then echo "$(1): eqcheck exit $$$$status, routed netlist not proved equal" >&2; exit 1; fi
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call layout_equivalence,$(level))))

.PHONY: eqcheck-layout equivalence-layout
eqcheck-layout: build/urr_slice/eqcheck_layout/PASS build/urr_top/eqcheck_layout/PASS
equivalence-layout: eqcheck-layout

.PHONY: eqcheck-layout-top4 equivalence-layout-top4
eqcheck-layout-top4: build/urr_top4/eqcheck_layout/PASS
equivalence-layout-top4: eqcheck-layout-top4
