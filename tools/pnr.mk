PNR_THREADS ?= 6
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
