# Stage stamps

# A stage depends on its stamp, so it reruns when content changes and never for a date alone.
# $(1): the stage's settings, which count with the content of its prerequisites
# Each make writes the new stamp to a file of its own and moves it in whole, since the checks' own
# makes walk the same stamps: with one shared file, a make compared a stamp that another was still
# writing, took it as changed and ran the stage again (tests/cases/stamp).
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "stamp: $(@F) changed"; fi
endef
