PNR_THREADS ?= 8
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
