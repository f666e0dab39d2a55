# each file rule that does real work depends on a stamp, the md5 sums of its inputs and of the settings that change
# its result; the stamp is checked on every run but rewritten, and so dated anew, only when that content changes
STAMP_DIR = $(STAMP_ROOT)$(FLOW_DIR)/stamps

.PHONY: FORCE
FORCE:

.NOTINTERMEDIATE: %.md5

# the files made from a stamp, by default the one at its place outside stamps/, and all that their recipes write;
# where an input is a copy, STAMP_SOURCES names what the copy is made from, and only their dates count
stamp_real = $(patsubst $(STAMP_ROOT)%,%,$@)
STAMP_TARGETS = $(subst /stamps/,/,$(basename $(stamp_real)))
STAMP_OUTPUTS = $(STAMP_TARGETS)
STAMP_VALUES =
STAMP_FILES =
STAMP_SOURCES =
stamp_inputs = $(sort $(filter-out FORCE,$^) $(STAMP_FILES) $(STAMP_SOURCES))
stamp_dated = $(if $(STAMP_SOURCES),$(STAMP_SOURCES),$(stamp_inputs))
stamp_content = { printf '%s\n' $(1); md5sum $(sort $(2)); }
stamp_oldest = $$(ls -dtr $(STAMP_TARGETS) | head -n 1)

# for a recipe that writes the stamps of other rules: stamp, settings, inputs, and the file whose date it takes
stamp_write = mkdir -p $(dir $(1)) && $(call stamp_content,$(2),$(3)) > $(1) && touch -r $(4) $(1)

# a missing stamp takes the date of its oldest target when no input is newer, so that the first run adopts a build
# made before the stamps as date-based make would; a build whose dates were lost is adopted with make -t on goals
# whose outputs all exist (make -t gds fast-gds), because make -t leaves an empty file for a missing output
stamp_adoptable = ( for target in $(STAMP_TARGETS); do [ -e $$target ] || exit 1; done; oldest=$(stamp_oldest); \
  for input in $(stamp_dated); do [ ! $$input -nt $$oldest ] || exit 1; done )

# some target is missing or older than the stamp
stamp_behind = ( for target in $(STAMP_TARGETS); do [ -e $$target ] && [ ! $@ -nt $$target ] || exit 0; done; exit 1 )

# rewrite on a change of content, or adopt
stamp_update = mkdir -p $(@D) && $(call stamp_content,$(STAMP_VALUES),$(stamp_inputs)) > $@.$$$$ || { echo failed; exit; }; \
  if [ -e $@ ]; then cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; \
  else mv -f $@.$$$$ $@; ! $(stamp_adoptable) || touch -r $(stamp_oldest) $@; fi

# under -n and -q the stamps are checked in a copy outside the build folder, so that a dry run writes nothing there;
# each stamp is copied with its date when first read, and the copy is shared with sub-makes and removed when the
# make that made it exits
STAMP_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

ifeq ($(STAMP_DRY),)
STAMP_ROOT :=
stamp_check = $(if $(shell $(stamp_update)),$(error cannot stamp $@))
else
ifeq ($(STAMP_ROOT),)
STAMP_ROOT := $(shell root=$$(mktemp -d) && touch $$root/remade || exit; \
  { while kill -0 $$PPID; do sleep 1; done; rm -rf $$root; } > /dev/null 2>&1 & echo $$root/)
$(if $(STAMP_ROOT),,$(error cannot make a folder for the stamps of a dry run))
endif
export STAMP_ROOT

# a dry run cannot know what a step that it lists will write, so a step that reads its outputs is listed as well;
# the outputs of the steps listed so far are kept beside the copy, so that no make of the run lists a step twice
STAMP_REMADE = $(file < $(STAMP_ROOT)remade)
stamp_check = $(strip $(eval stamp_result := $(shell mkdir -p $(@D); \
    [ -e $@ ] || [ ! -e $(stamp_real) ] || cp -p $(stamp_real) $@; \
    if [ -z "$(filter-out $(STAMP_REMADE),$(STAMP_TARGETS))" ]; then \
      { touch -r $(stamp_oldest) $@; } 2> /dev/null; exit; \
    fi; \
    for input in $(stamp_inputs); do [ -e $$input ] || { touch $@; echo remade; exit; }; done; \
    if [ -n "$(filter $(STAMP_REMADE),$(stamp_dated))" ]; then touch $@; echo remade; exit; fi; \
    $(stamp_update); \
    ! $(stamp_behind) || echo remade)) \
  $(if $(filter failed,$(stamp_result)),$(error cannot stamp $@)) \
  $(if $(filter remade,$(stamp_result)),$(file >> $(STAMP_ROOT)remade,$(STAMP_OUTPUTS))))
endif

# the line is empty once expanded, and + runs it under -n, -q and -t as well
%.md5: FORCE
	+$(stamp_check)
