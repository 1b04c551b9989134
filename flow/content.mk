# Stamps that follow file content

# content_stamp(STAMP, FILES) writes the checksums of FILES into STAMP and
# touches STAMP only when they differ from the last ones, so that a stage
# that depends on STAMP is redone when its inputs change in content, not in
# date. Checking the sums is cheap and runs whenever an input is newer.
define content_stamp
$(1): $(2)
	@mkdir -p $$(dir $$@)
	@sha256sum $$^ > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "content of the inputs of $$@ changed"; fi
endef
