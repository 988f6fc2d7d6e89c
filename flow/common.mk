# content key of a stage: sums of its input files and settings, rewritten only when they change
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

settings_of = $(foreach name,$(1),$(name)=$($(name)))
