# Stamps that follow file content

# content_stamp(STAMP, FILES, WORDS, AS_THEY_STAND) writes the checksums of
# FILES into STAMP, after a first line with the command WORDS and the list of
# files, and touches STAMP only when they differ from the last ones, so that a
# stage that depends on STAMP is redone when its inputs change in content, not
# in date. Checking the sums is cheap and runs whenever an input is newer or
# the words differ.
#
# Files in AS_THEY_STAND are summed too but are never prerequisites, so that a
# check can read a layout without starting its stages. Their sums are taken at
# every call, and a missing one fails the stamp.
#
# The recipe starts with +, so that make -n and make -q check the sums as well
# and name only the stages whose inputs changed. A dry run therefore records
# new sums, and a change that is undone after a dry run redoes its stage once.
# File names are written relative to the checkout, so that a build folder
# restored under another checkout keeps its stamps.
define content_stamp
$(1): $(2) $(if $(4)$(call content_words_changed,$(1),$(2),$(3),$(4)),content_force)
	+@mkdir -p $$(@D) && \
	  { echo '$(subst ','\'',$(call content_words,$(2),$(3),$(4)))'; \
	    sha256sum $$(patsubst $(CURDIR)/%,%,$$(filter-out content_force,$$^) $(4)); } > $$@.new && \
	  if cmp -s $$@.new $$@; then rm -f $$@.new; \
	  else mv $$@.new $$@; echo "content of the inputs of $$(patsubst $(CURDIR)/%,%,$$@) changed"; fi
endef

# Name the command words and every file on the stamp's first line
# A file that leaves the list is no longer newer than the stamp, so only the
# list itself shows that the stage reads something else now.
content_words = command: $(strip $(2)) files: $(strip $(patsubst $(CURDIR)/%,%,$(1) $(3)))

# Compare the words with the first line of the stamp
content_differ = $(subst $(1),,$(2))$(subst $(2),,$(1))
content_words_changed = $(call content_differ,$(call content_words,$(2),$(3),$(4)),$(shell head -n 1 $(1) 2>/dev/null))

.PHONY: content_force
content_force:
