# detailed routing settings (included by backend.mk; the Makefile reruns
# detailed routing when this file changes)

# a violation report after every round, so that a run that does not
# converge can be read while it runs
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
