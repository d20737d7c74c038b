b7117692592d0e25e643433604f89ccd1256586638073210398f9584f3f1bd9b  build/flow/final.odb
873defdd4c540e4c0a2de2ea85d51bfc8bec796b31c84b579142d22610bd25db  build/flow/final.gds
