# ----------------------------------------------------------------------
# logs.mk : timer messages that fail a view step
# ----------------------------------------------------------------------

# Kept apart from tools.mk, whose checksum is in every stage stamp, so
# that a change here reruns no layout stage.

# check_sdc_read LOG: a warning or error of the timer between the markers
# that a script prints before and after it reads constraints
define check_sdc_read
	@if sed -n '/^views: reading /,/^views: read /p' $(1) | grep "WARNING\|ERROR"; then \
	    echo "check: $(1) warns while the constraints are read"; exit 1; fi
endef
