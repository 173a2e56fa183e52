# Change orders 1 and 2: each revision's sources as a patched copy under build/ecoN/src, its test cases from the
# copy's own generator, and the function checks of sign-off on it at both levels. Included from the project's Makefile
# and run from the project root.
#
# A step runs again only when the content of its inputs changes. Each one waits on a stamp that holds a hash of its
# inputs, rewritten only when that hash differs, as in the engine flow.

REVISIONS := eco1 eco2
REVISION_SOURCES := rtl tb model tests designs design.json constraints
REVISION_STAMPS := build/eco/stamps
REVISION_THREADS := 4
REVISION_PATCHES_eco1 := eco/eco1/rtl.patch eco/eco1/tests.patch
REVISION_PATCHES_eco2 := $(REVISION_PATCHES_eco1) eco/eco2/rtl.patch eco/eco2/tests.patch
REVISION_COMMA := ,

# Sources of the copy, without caches that tests leave behind
revision_source_files = $(shell find $(REVISION_SOURCES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)

# $(1): input files, $(2): settings that are no file
define revision_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ cat $@.files; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: revision-force eco-src eco-bench eco-mutants
.PHONY: $(REVISIONS:%=%-src) $(REVISIONS:%=%-bench) $(REVISIONS:%=%-mutants)
revision-force:
eco-src: $(REVISIONS:%=%-src)
eco-bench: $(REVISIONS:%=%-bench)
eco-mutants: $(REVISIONS:%=%-mutants)
$(REVISIONS:%=%-src): %-src: build/%/src/ready

# Source copy
# The patches go on in order onto a fresh copy, and a hunk that does not apply exactly stops the step. The cases are
# then written by the copy's generator, and the design descriptions point into the copy.
$(REVISIONS:%=$(REVISION_STAMPS)/%-src): $(REVISION_STAMPS)/%-src: revision-force
	$(call revision_stamp,$(revision_source_files) $(REVISION_PATCHES_$*) eco/revision_design.py,$(REVISION_PATCHES_$*))

$(REVISIONS:%=build/%/src/ready): build/%/src/ready: $(REVISION_STAMPS)/%-src
	rm -rf build/$*/src
	mkdir -p build/$*/src
	cp -r $(REVISION_SOURCES) build/$*/src/
	rm -rf build/$*/src/tests/cases
	for patch in $(REVISION_PATCHES_$*); do \
	  patch -p1 -d build/$*/src --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd build/$*/src && python3 model/gen_cases.py
	python3 eco/revision_design.py build/$*/src design.json build/$*/rxe_cluster.json
	python3 eco/revision_design.py build/$*/src designs/rxe_engine.json build/$*/rxe_engine.json
	touch $@

# Model tests of the copy
$(REVISIONS:%=build/%/model.pass): build/%/model.pass: build/%/src/ready
	rm -f $@
	python3 -m pytest -q -p no:cacheprovider build/$*/src/model > build/$*/model.log 2>&1 || { tail -n 30 build/$*/model.log; exit 1; }
	tail -n 1 build/$*/model.log
	touch $@

# Sign-off runs, each level with its own output folder
REVISION_CONFIGS = signoff/$(1)_$(2).toml signoff/$(1)_$(2).layout.toml signoff/$(1).limits.toml

# $(1): revision, $(2): level, $(3): step name, $(4): checks, $(5): suffix of the output folder
# A run is repeated when the copy or its configuration changes, or when it did not pass.
define revision_run
$(REVISION_STAMPS)/$(1)-$(2)-$(3): revision-force build/$(1)/src/ready
	$$(call revision_stamp,$(REVISION_STAMPS)/$(1)-src $(call REVISION_CONFIGS,$(2),$(1)) $(if $(filter rxe_engine,$(2)),signoff/rxe_engine.feeds.toml),$(3))

build/signoff/$(1)/$(2)$(5)/pass: $(REVISION_STAMPS)/$(1)-$(2)-$(3)
	rm -f $$@
	signoff run signoff/$(2)_$(1).toml -j $(REVISION_THREADS) --only $(4) --out build/signoff/$(1)/$(2)$(5)
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(foreach level,rxe_cluster rxe_engine,\
  $(eval $(call revision_run,$(revision),$(level),bench,lock$(REVISION_COMMA)design$(REVISION_COMMA)bench,))\
  $(eval $(call revision_run,$(revision),$(level),mutants,coverage$(REVISION_COMMA)mutants,_mutants))))

$(REVISIONS:%=%-bench): %-bench: build/%/model.pass build/signoff/%/rxe_cluster/pass build/signoff/%/rxe_engine/pass
$(REVISIONS:%=%-mutants): %-mutants: build/signoff/%/rxe_cluster_mutants/pass build/signoff/%/rxe_engine_mutants/pass
