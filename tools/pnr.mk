PNR_THREADS ?= 7
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
