# a session of the own checks on the routed levels: $(call check_session,SCRIPT,LOG)
check_session = $(PNR) -exit -no_splash -threads $(THREADS) $(1) >$(2) 2>&1
