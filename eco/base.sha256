# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
84786f94bbd4522dd0047bb7aa00300dcb295be4b6ec8ffa39fe79e7fe0bbfeb final.def
5624aa7306c288bacc7d632cca743f5d026f8ae4539712b4d7718cfe84a8b2e7 final.odb
d836f1fe5eefb658d01e42e465efbdf222f69e7d6ed8b2fffe28085785617979 final.spef
