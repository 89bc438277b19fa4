# Spare cells: a report of each routed level and the checks on it, in OpenROAD and Python

OPENROAD ?= openroad
SPARES := build/spares
SPARE_LEVELS := urr_slice urr_top
SPARE_TOP4 := urr_top4

# The four-slice derivative's instances stand in its wrapper u_top.
SPARE_SETTINGS_urr_top4 := INSTANCE_PREFIX=u_top.

# $(call spare_report,LEVEL)
define spare_report
$(SPARES)/$(1)/spares.rpt: build/pnr/$(1)/6_finish.odb scripts/spare_report.tcl flow/common/platform.tcl
	@mkdir -p $(SPARES)/$(1)
	LEVEL=$(1) SPARE_DEF=build/pnr/$(1)/6_finish.def SPARE_REPORT=$$@.new $(SPARE_SETTINGS_$(1)) \
	  BLOCK_LEFS="$(if $(filter urr_top%,$(1)),build/pnr/urr_slice/views/urr_slice.lef)" \
	  timeout 600 $$(OPENROAD) -no_splash -exit scripts/spare_report.tcl > $(SPARES)/$(1)/report.log 2>&1 \
	  || { tail -20 $(SPARES)/$(1)/report.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(SPARE_LEVELS) $(SPARE_TOP4),$(eval $(call spare_report,$(level))))

.PHONY: spare-report spare-check spare-check-too-few
spare-report: $(foreach level,$(SPARE_LEVELS),$(SPARES)/$(level)/spares.rpt)
	@for level in $(SPARE_LEVELS); do sed -n '1p;/^kind/,/^inputs of used spares/p;/^controller/p' $(SPARES)/$$level/spares.rpt; done

# Every check runs, and the target fails after the last if any failed.
spare-check: spare-report
	@failed=0; \
	for level in $(SPARE_LEVELS); do \
	  python3 scripts/spare_check.py report $(SPARES)/$$level/spares.rpt || failed=1; \
	  python3 scripts/spare_check.py kept build/pnr/$$level/3_place.def build/pnr/$$level/6_finish.def || failed=1; \
	done; \
	python3 scripts/spare_check.py near $(SPARES)/urr_top/spares.rpt || failed=1; \
	exit $$failed

# The near check on a copy of the top's report that keeps one spare in
# eight must fail on the need, and not on the copy's form.
$(SPARES)/urr_top/too_few.rpt: $(SPARES)/urr_top/spares.rpt
	awk '/^spare_.* (free|used|half)$$/ { if (kept++ % 8) next } { print }' $< > $@

spare-check-too-few: $(SPARES)/urr_top/too_few.rpt
	@if python3 scripts/spare_check.py near $< > $(SPARES)/urr_top/too_few.log 2>&1; then \
	  cat $(SPARES)/urr_top/too_few.log; echo "the near check passed with one spare in eight: $<"; exit 1; fi
	@cat $(SPARES)/urr_top/too_few.log
	@if grep -q '^FAIL near u_snapshot_ctrl' $(SPARES)/urr_top/too_few.log && ! grep -q '^FAIL cannot' $(SPARES)/urr_top/too_few.log; then \
	  echo "the near check fails with one spare in eight"; \
	else \
	  echo "the near check failed for another reason: $(SPARES)/urr_top/too_few.log"; exit 1; \
	fi

# Pictures of each routed level with the spares highlighted
$(SPARES)/%/spares.png: build/pnr/%/6_finish.odb scripts/spare_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/pnr/$*/6_finish.def PICTURE=$@ \
	  BLOCK_LEFS="$(if $(filter urr_top%,$*),build/pnr/urr_slice/views/urr_slice.lef)" \
	  timeout 300 $(OPENROAD) -gui -no_splash scripts/spare_picture.tcl > $(SPARES)/$*/picture.log 2>&1

.PHONY: spare-pictures
spare-pictures: $(foreach level,$(SPARE_LEVELS),$(SPARES)/$(level)/spares.png)

# Four-slice derivative
# Besides the checks of the other levels, its spares must take 1% to 2% of
# the standard-cell area.
.PHONY: spare-report-top4 spare-check-top4 spare-pictures-top4
spare-report-top4: $(SPARES)/$(SPARE_TOP4)/spares.rpt
	@sed -n '1p;/^kind/,/^inputs of used spares/p;/^controller/p' $<

spare-check-top4: spare-report-top4
	@failed=0; \
	python3 scripts/spare_check.py report $(SPARES)/$(SPARE_TOP4)/spares.rpt || failed=1; \
	python3 scripts/spare_check.py share $(SPARES)/$(SPARE_TOP4)/spares.rpt || failed=1; \
	python3 scripts/spare_check.py kept build/pnr/$(SPARE_TOP4)/3_place.def build/pnr/$(SPARE_TOP4)/6_finish.def || failed=1; \
	python3 scripts/spare_check.py near $(SPARES)/$(SPARE_TOP4)/spares.rpt || failed=1; \
	exit $$failed

spare-pictures-top4: $(SPARES)/$(SPARE_TOP4)/spares.png

# The GUI can end without an image, so the derivative's rule looks for it.
SPARE_TOP4_DEF ?= build/pnr/$(SPARE_TOP4)/6_finish.def

$(SPARES)/$(SPARE_TOP4)/spares.png: build/pnr/$(SPARE_TOP4)/6_finish.odb scripts/spare_picture.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_TOP4_DEF) PICTURE=$@ BLOCK_LEFS=build/pnr/urr_slice/views/urr_slice.lef \
	  timeout 300 $(OPENROAD) -gui -no_splash scripts/spare_picture.tcl > $(SPARES)/$(SPARE_TOP4)/picture.log 2>&1 \
	  || { tail -5 $(SPARES)/$(SPARE_TOP4)/picture.log; echo "picture of $(SPARE_TOP4) failed" >&2; exit 1; }
	@[ -s $@ ] || { tail -5 $(SPARES)/$(SPARE_TOP4)/picture.log; echo "no picture written: $@" >&2; exit 1; }
